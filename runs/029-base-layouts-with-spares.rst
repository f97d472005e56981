Run 029: every base layout with spare cells, both grades
=========================================================

Every level of both grades was built again from commit a73e491's scripts, with the spare cells,
the 900 MHz reset budgets (run 028) and the port budgets counted on the extracted tree (run
027), and each partition and top was signed off by its own run of the sign-off command
(``--record``). Several decisions came out of these builds:

* The review of the specification (design review R65) found that the reach left out the wires'
  resistance. Counted with it, the reach is 40.8 um at 900 MHz and 37.2 um at 1 GHz, which gives
  the 1 GHz lane a fifth column of groups and the distributor and the top one more row.
* With the 1 GHz lane's new grid the metal-only ECO stopped: ``held route: 13 nets routed, 8
  routing violations``, all on M2 at the compare group's AO33 (a short between
  ``compare_exclusive_write_n`` and the reset leaf), and two more calls of the router left the
  same 8. Spares now keep two free sites on each side through every legalization, and the ECO
  then routed clean at both grades.
* The top's group of five cells and a tie took the 1 GHz top's spares to 84, 1.03% of its
  cells, which ``make cell-counts`` failed. The buffer left the group.
* The 900 MHz distributor's repaired global route overflowed by 215 tracks once the spares were
  in, as the 1 GHz grade's had by 158 (run 022); it now holds back 5% of M3 and M5 at both
  grades. Without the 20 ps aim of run 024, the 1 GHz distributor reached global route 21.4 ps
  short on its lane outputs, and its allowance became 30 ps as in the lane.
* The resynthesized 900 MHz partitions would have widened by a site; both partitions keep
  release 1.2's outlines at both grades, so that no base layer moves with synthesis (the
  sign-off goal on the distributor's area failed once on 5,356.1 um2 against 5,342).
* The top repairs hold into the distributor's data pins on extracted wires only: after the tree
  the estimates found 1,094 such pins short at 1 GHz, and the 400 hold cells that went in left
  them 30 ps over the margin (run 026). The tops' hold cells fell from 849 to 363 (900 MHz) and
  from 230 to 141 (1 GHz).

.. list-table:: Sign-off of the base layouts (ps)
   :header-rows: 1

   * - level
     - 900 MHz setup / hold
     - 1 GHz setup / hold
   * - lane
     - +38.0 / +9.8
     - +12.3 / +8.8
   * - distributor
     - +20.4 / +6.3
     - +18.4 / +9.3
   * - top
     - +50.6 / +12.2
     - +36.8 / +10.1
   * - flat, setup at SS / hold at FF
     - +16.1 / +10.3
     - +4.4 / +10.0
   * - reset bound, flat at SS
     - +61.9
     - +95.9

Each figure is at or above the floor of the release target (the smaller of release 1.2's
figure and +5 ps). The cells other than spares grew by at most 0.48% over release 1.2's at any
level, and several levels came out smaller (the 900 MHz top by 6.8%, the 1 GHz lane by 3.9%).
The 900 MHz lane's setup fell from +67.5 to +38.0 ps, since its ``rst_n`` now has 550 ps outside
the lane. The 900 MHz distributor's hold, +6.3 ps, is the smallest figure of the grade.

Not run on these layouts: the scan shift, the four-state reset simulation, the hand-off views
and the integration tables, which ``make signoff`` runs.
