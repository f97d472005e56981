Run 016: shared tie cells in the lane
=====================================

Release 1.0 placed 1,236 tie cells in each lane, one for every tied register-file pin: 1,156
write-mask bits (TIEHI) and 68 unused write-data bits (TIELO), plus the 11 pins that read the
exclusive-compare constant and the constant's own tie. Synthesis leaves three ties. The first
design repair of the detailed placement splits them, one a pin::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1233, moved 1, removed 2 buffers behind them.

Limits
------

The kit's TIEHIx1 and TIELOx1 have no timing arc and no load limit, and neither the kit nor our
constraints limit fan-out, so the sign-off's slew, capacitance and fan-out checks bound nothing on
a tie net (its electrical check notes "neither Liberty nor the SDC limits fanout"). We therefore
give a shared tie the smallest load limit that the kit gives any output, that of INVx1 at SS
(46.08 fF), less the 10% that the flow keeps in hand for the sign-off's extraction, so 41.5 fF.
The tie's holding transistor has two fins against the inverter's three, but a tie net never
switches, so its slew does not matter and the inverter's limit is the bound we keep. A
register-file pin is 5 fF, so a tie holds up to eight pins, and the loads of one tie stay within
10 um of each other, on one edge of one register file.

Fix
---

``flow/detail.tcl`` merges the ties again right after that repair, where a level sets the limits
(only the lane). The ties of one register file's pins of one value are sorted along its edge and
cut into runs within both limits, the tie at the middle of each run drives it, and the others
are removed. The shared nets are kept whole by the later repairs. Ties on standard-cell pins,
which hold the exclusive-compare constant that the ECO traces, are left alone::

    detail: register-file pins tied by 158 tie cells, 1066 removed

Results
-------

.. list-table:: One lane, routed (base revision, commit 32d3044)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - tie cells
     - 1,236
     - 170
   * - ties on register-file pins, by loads
     - 1,224 of one pin
     - 142 of eight, 14 of six, 2 of two
   * - largest tie net, extracted, SS
     - 5 fF
     - 41.0 fF
   * - sign-off electrical check
     - pass
     - pass

The lane keeps 170 tie cells, not the hundred or so that was aimed at. With 5 fF pins the limit
above allows eight pins a tie, and 1,224 tied pins on 22 register files (46 or 64 mask bits each)
need at least 158. About a hundred would need some 60 fF a tie, beyond any x1 output's limit in
the kit, so we kept the limit. One tie cell drives nothing, as in release 1.0: the
exclusive-compare constant's own cell, which synthesis keeps so that the ECO can find it.

The merge comes after that repair because the repair splits every tie that it finds. The later
repairs were not seen to split a tie, but the shared nets are marked so that they cannot. The
other levels have no tied register-file pins (the
distributor none, the top 9 ties on its own cells).
