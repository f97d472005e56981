Run 037: the four-way distributor
=================================

The four-way derivative changes only the lane, but the distributor is laid out again: it is as
tall as the lane stack, and each lane's group of its east pins faces that lane. With lanes of
74.52 um and channels of 3.24 um the column is 4 x 74.52 + 3 x 3.24 = 307.8 um tall. The
grade's netlist has 2,615.2 um2 of cells counted as scan flops, so the measured area at 52% gives
a core 16.416 um wide and a die of 17.496 x 307.800 um (estimate 17.4 x 307.8). Pins, layers and
sides are the grade's, with the lane groups recomputed from the new lane height
(``flow/asof_dist_4way.cfg.tcl``).

Lane outputs
------------

With the grade's budgets the first layout reached global route at -85.8 ps before repair and
-40.9 ps after it, against an allowance of 20 ps. Every miss was a lane output on the buses that
run the length of the column, inserts to lane 0 and probes to lane 3. A trial with a larger
allowance, not kept, routed to -27.4 ps at the finishing stage, which keeps no database that
misses its own timing::

    Startpoint: g_lane[0].u_insert_crossbar.out_data[72]$_DFF_P_
    Endpoint: lane0_insert_key[3] (output port clocked by clk)
      290.5  clock network delay (propagated)
       68.6  359.2 v .../QN (SDFHx1_ASAP7_75t_L)
      six repeaters and the output buffer, 530.2 at the pin
     -831.0  502.8   output external delay
              -27.4   slack (VIOLATED)

The placer puts each lane's crossbar registers beside the four port inputs that they select
from, so the wire to the lane's pins falls in the 250 ps that the distributor has for an output.
Lane 0's insert registers sit at a median height of 98 to 104 um and its insert pins at 233 um or
more, lane 3's probe registers at 208 to 212 um and its probe pins at 75 um or less. In the
900 MHz column the same wires are about 12% shorter, and those outputs kept +2.4 ps.

The channel's 150 ps covers the wire across a 6.48 um channel and the offset between the lanes'
trees and the distributor's. In the derivative's engine (run 038) the lanes' mean clock arrival
follows the distributor's by 63 to 75 ps at SS and 41 to 50 ps at FF, so the channel uses none of
its share, and the paths from the distributor into the lanes keep 506 ps or more of setup in flat
timing at SS. The distributor now takes 300 ps of each path to a lane and the channel 100 ps, so
the lane keeps its 681 ps and its 400 ps input delay, and its constraints are unchanged.

The outputs stay sensitive to the draw. Each change of the constraints that reached synthesis
gave another netlist and another placement, and the far outputs read between -8.6 and -47.9 ps
at global route with the same 300 ps. At 350 ps, with a netlist that synthesis made smaller for
the looser outputs, they read -30.5 ps. From global route to the finishing stage they gained 13
to 32 ps in the three layouts that went on, so detailed routing now starts from a miss of up to
40 ps, and the finishing stage still keeps no layout that misses.

.. list-table:: Distributor layouts, setup / hold (ps)
   :header-rows: 1

   * - layout
     - lane outputs, rst_n max / min
     - global route (repaired)
     - finish
   * - D1
     - 250, 390 / 30
     - -40.9 / +7.7
     - -27.4 / +27.5 (allowance raised for the trial)
   * - D2
     - 300, 390 / 30
     - -8.6 / +5.0
     - +11.1 / +27.6
   * - D3
     - 300, 400 / 20
     - -47.9 / +5.9
     - stopped
   * - D4
     - 350, 400 / 20
     - -30.5 / +5.0
     - stopped
   * - D5
     - 300, 390 / 20
     - -21.2 / +5.0
     - +10.7 / +27.5 (allowance 30)
   * - D6
     - 300, 410 / 20
     - -30.4 / +5.0
     - +7.0 / +26.9 (allowance 40)

D2 gave the views of the first top (run 038), D6 those of the last. The reset budgets come from
that top and are derived in run 038.

Congestion
----------

The narrower column carries the same lane buses. A global route of D1's placed tree with 5% of
M3 and M5 held back, its nets counted across the column at 20 heights, gives these shares of the
raw tracks (the 900 MHz column's the same way):

.. list-table:: Nets crossing the column, share of the raw tracks
   :header-rows: 1

   * - column
     - M3, middle half
     - M5, middle half
     - both layers, most at one height
   * - 900 MHz, 19.548 um wide
     - 72% to 87%
     - 62% to 71%
     - 703
   * - four-way, 17.496 um wide
     - 86% to 96%
     - 68% to 79%
     - 682

With 15% held back, the first global route of D2 already put one gcell over capacity on M3 and
one on M5 (usage 66.9% and 68.8%), and in the 900 MHz grade that hold-back overflowed by 215
tracks after the repairs. With 5% the first route had no gcell over capacity (58.1% and 62.5%)
and neither had the repaired route. So the derivative keeps the grade's 5%. A scratch copy of D2
routed with 15% from the same clock tree also closed (0 tracks over after the repairs, +9.5 ps
setup after routing against +11.7), so the 5% is a margin rather than a necessity. Every later
layout had no gcell over capacity either.

Results
-------

``make layout`` and ``make views`` ran to the end on D6. The whole sign-off run
(``signoff run signoff/asof_dist_4way.toml -j 6``) left only its record check open, since
``runs/signoff.csv`` has no row for the derivative::

    SIGNOFF OPEN asof_dist_4way (not signed off): 26 passed; open: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table:: Four-way distributor against the 900 MHz one (run 033)
   :header-rows: 1

   * - figure
     - 900 MHz
     - four-way, D2
     - four-way, D6
   * - die (um)
     - 19.548 x 273.24
     - 17.496 x 307.8
     - 17.496 x 307.8
   * - setup at SS / hold at FF (ps)
     - +22.2 / +6.2
     - +22.7 / +8.7
     - +11.7 / +8.6
   * - IR drop (of 2%)
     - 
     - 0.69%
     - 0.90%
   * - clock latency at SS / skew (ps)
     - 
     - 250.0 / 34.8
     - 248.5 / 30.7
   * - power (mW)
     - 
     - 11.6
     - 11.7
   * - placed cells other than spares (release 1.2: 21,339)
     - 
     - 21,691
     - 22,046
   * - hold cells (release 1.2: 2,840)
     - 
     - 2,875
     - 3,264

The scan shift of both chains (2,374 flops each) passed on the final netlists of D2 and D6, and
``make checks`` passed (floorplan, utilization, scan chains, Vt share, hold buffers). The spares
with their ties are 144 cells in 8 groups, 0.65% of the level's cells. ``make cell-counts``
fails: 22,046 cells other than spares are 3.3% over release 1.2's. Of the hold cells 3,028 sit on
the west data inputs (``make hold-sources``), where a taller tree spreads the registers' clock.

Record
------

The first whole run of D6 with ``--record`` wrote the distributor's figures into
``runs/signoff.csv`` and failed only because the pending row for its record then matched
nothing. With the row taken out, ``signoff run signoff/asof_dist_4way.toml -j 6`` gave SIGNOFF
PASS (27 passed; setup +11.7 ps, hold +8.6 ps, 11.7 mW), in ``build/signoff``, where the top's
levels check reads it.

Open
----

* The cell count is in ``signoff/pending``.
* The far lane outputs depend on the draw by some 40 ps at global route. Crossbar registers
  placed nearer their lanes' pins would spend the long wires in register-to-register time
  instead. That was not tried: some inputs of lane 3's probe crossbar keep under 8 ps.
