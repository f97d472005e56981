Run 025: release 1.2
====================

Release 1.2 is commit cd4d1b0. From a clean clone of it, with an empty HOME and an empty build
folder, ``make signoff SIGNOFF_FLAGS=--release THREADS=7`` ran both grades side by side and
passed every step, 21 of 21 for each grade, in 96 minutes (86 and 89 minutes of steps), with
SIGNOFF PASS and the release bars for all ten configurations. The 900 MHz grade's netlists,
DEF, GDS and SPEF were byte for byte release 1.1's at every level (MD5 against the build of
run 020), and the 1 GHz grade's those of run 024.

.. list-table:: Sign-off and flat timing by grade (ps)
   :header-rows: 1

   * - figure
     - 900 MHz grade
     - 1 GHz grade
   * - setup, lane, distributor, top
     - +67.5, +19.6, +42.6
     - +9.2, +26.5, +30.6
   * - hold, lane, distributor, top
     - +10.2, +9.2, +13.6
     - +6.6, +7.9, +8.3
   * - setup, ECO lane and ECO top
     - +66.9, +42.6
     - +8.7, +30.6
   * - hold, ECO lane and ECO top
     - +10.2, +13.6
     - +3.6, +8.3
   * - flat setup at SS (ECO)
     - +14.7 (+14.3)
     - +1.8 (+1.3)
   * - flat hold at FF
     - +10.1
     - +9.9
   * - reset assertion bound, flat at SS
     - +18.3
     - +73.3

.. list-table:: Cells by level (``make cell-counts``)
   :header-rows: 1

   * - level
     - 900 MHz: placed, hold, clock, tie
     - 1 GHz: placed, hold, clock, tie
   * - lane, each
     - 21,549, 1,391, 656, 170
     - 22,435, 1,370, 698, 171
   * - distributor
     - 21,339, 2,840, 259, 0
     - 21,314, 2,869, 246, 0
   * - top, own cells
     - 8,963, 849, 86, 9
     - 8,100, 230, 102, 8
   * - engine
     - 116,498
     - 119,154

.. list-table:: Power at TT on the bench's workload (mW), register files as estimates
   :header-rows: 1

   * - level
     - 900 MHz: total, standard cells, register files (Liberty, assumed)
     - 1 GHz: total, standard cells, register files (Liberty, assumed)
   * - lane, each
     - 137.9, 7.9, 109.6 and 20.4
     - 153.2, 9.1, 121.4 and 22.7
   * - distributor
     - 11.2, 11.2
     - 12.2, 12.2
   * - top, own cells
     - 2.3, 2.3
     - 2.4, 2.4
   * - engine
     - 565.1, 45.2, 438.4 and 81.6
     - 627.2, 51.0, 485.6 and 90.7

.. list-table:: Standard-cell energy per cycle at TT and leakage
   :header-rows: 1

   * - level
     - 900 MHz
     - 1 GHz
     - change
   * - lane
     - 8.80 pJ, 0.056 mW
     - 9.05 pJ, 0.083 mW
     - +2.9%
   * - distributor
     - 12.44 pJ, 0.040 mW
     - 12.16 pJ, 0.036 mW
     - -2.2%
   * - top's own cells
     - 2.55 pJ, 0.018 mW
     - 2.42 pJ, 0.005 mW
     - -5.1%

SLVT is 11.4%, 11.5% and 10.4% of the lane's, the distributor's and the top's cells at 900 MHz,
and 18.0%, 9.7% and 1.8% at 1 GHz. Static IR drop on each rail: 0.61%, 0.84% and 0.87% at
900 MHz; 0.84%, 0.97% and 0.97% at 1 GHz. The ECO changed 10 cells added and 14 removed in the
lane of each grade, none resized or moved.

The step times are in ``build/signoff-steps/steps.txt`` and ``build/1ghz/signoff-steps/steps.txt``
of the release clone. Nothing was skipped: the hand-off views of both revisions of both grades
were written and checked, with the integration notes' tables of each grade.
