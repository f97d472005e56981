Run 015: the hand-off SDC and common-path credit
================================================

The hand-off views include, for each level, mode and corner, a stand-alone SDC that times the
level without the project's scripts (``flow/handoff_sdc.tcl``). In release 1.0 the distributor's
outputs read -6.2 ps at SS under that file, against +5.0 ps under the distributor's own
constraints. This run finds the cause and fixes it, on the release 1.0 layouts (commit 1e56451,
rebuilt byte for byte).

Cause
-----

The project's constraints count every port delay from the register clock pin nearest the
registers' mean arrival (``-reference_pin``). The hand-off file is to hold plain numbers, so the
script moved each budget by that pin's arrival at the corner: an input's latest data by the late
arrival and its earliest by the early one, an output's setup by the early arrival and its hold by
the late one. Timed against the pin, a path from a register to an output also gets the
common-path credit between the register's clock path and the pin's, and a plain number carries
none. The distributor's worst output path lost 11.2 ps that way. Paths from input ports get no
credit in the timer, so inputs were already exact.

The same conversion had a second fault, which the old check did not see because it compared only
the worst figure of each group. The reset bounds (``set_max_delay -ignore_clock_latency`` from
``rst_n`` to the ready and result outputs) subtract the output delay without the pin's arrival,
so the moved numbers loosened them by that arrival. At SS, ``rst_n`` to ``result0_valid`` read
+660.1 ps under the old file against +387.5 ps under the constraints::

    Error: handoff_sdc_check.tcl, 103 build/handoff/base/sdc/asof_dist_func_slow.sdc times asof_dist
      otherwise than its constraints, 2090 misses: all max -6.2 ps against 4.8 ps; outputs max
      -6.2 ps against 5.0 ps; cfg_idle {cfg_idle$_SDFF_PP0_/CLK} max 65.4 ps against 76.6 ps; ...

Fix
---

Each output's number now also takes the credit of its registers, read from the timer path by
path: the budget less the pin's early arrival less the credit for setup, and less the late
arrival plus the credit for hold. Where the registers behind one output differ in credit, the
smallest is taken, so that no path reads better than under the constraints, and the file's
header states the most credit left out. Paths from input ports to outputs, the reset bounds
among them, are restated as path delays that end at the path's original required time. A
written file keeps no ``-reference_pin``, because the engine's file is also read with the
engine's timing model, where the internal pin does not exist. Anything the script does not
understand stops it.

The check (``flow/handoff_sdc_check.tcl``) now times the written file alone and compares every
input port's worst setup and hold, every start-to-output path and the group figures with those
under the project's constraints. It fails on a difference beyond the stated credit and 0.15 ps
of rounding, on a missing path, or on any negative slack. It failed as above on the old
distributor file, and with 2,865 misses on the old engine file.

Results
-------

.. list-table:: Worst slack on the release 1.0 layouts, base revision (ps): constraints, old file, new file
   :header-rows: 1

   * - level, mode, corner
     - outputs, setup
     - outputs, hold
     - all paths, setup
     - credit left out
   * - distributor, func, SS
     - 5.0 / -6.2 / 5.0
     - 33.9 / 33.9 / 33.9
     - 4.8 / -6.2 / 4.8
     - 0
   * - distributor, func, FF
     - 95.4 / 87.9 / 95.4
     - 13.7 / 13.7 / 13.7
     - 95.4 / 87.9 / 95.4
     - 0
   * - lane, func, SS
     - 46.4 / 37.6 / 46.4
     - 62.4 / 46.8 / 62.4
     - 25.4 / 25.4 / 25.4
     - 0
   * - lane, func, FF
     - 134.5 / 129.1 / 134.5
     - 31.0 / 21.7 / 31.0
     - 134.5 / 129.1 / 134.5
     - 0
   * - engine, func, SS
     - 264.5 / 245.3 / 249.8
     - 91.9 / 72.7 / 91.9
     - 41.7 / 41.7 / 41.7
     - 14.7
   * - engine, func, FF
     - 385.0 / 373.3 / 375.6
     - 48.6 / 33.5 / 45.3
     - 308.0 / 308.0 / 308.0
     - 13.6

The lane and the distributor now match their constraints on every path, at every corner and in
both modes, in both revisions. The engine's file still reads some outputs worse, by up to 14.7 ps:
the ready outputs, whose paths from the core reset synchronizer get less credit than their
paths through the distributor's clock pin, the result outputs at FF (up to 13.6 ps) and some
``ring_out_data`` bits (up to 6.0 ps at SS). Every such path keeps +45 ps or more. Read with the
engine's timing model instead of its netlist, inputs agree to 0.2 ps and outputs read up to
3.3 ps worse at SS, the model's own error.

Not checked: the restated path delays and their priority over the original bound were seen to
work only in this project's timer. The credit is read per path and taken to be the same for
rising and falling data. The release 1.1 hand-off views are rebuilt and checked in run 020.
