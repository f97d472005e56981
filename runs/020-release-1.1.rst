Run 020: release 1.1
====================

Release 1.1 is commit 32d3044. It holds both revisions with the area recovery of runs 016 to
019 and the hand-off SDC of run 015. The release run started from a clean clone of that commit,
with an empty build folder, and ran one command::

    make signoff SIGNOFF_FLAGS=--release THREADS=14

It passed all 21 steps in 3,456 s (58 minutes) on 15 cores, with CI running beside it for 10 of
them::

    build-asof_lane          passed    131 s
    build-asof_dist          passed     73 s
    build-asof_engine        passed     40 s
    run-asof_lane            passed    385 s
        SIGNOFF PASS asof_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    run-asof_dist            passed    427 s
        SIGNOFF PASS asof_dist: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    run-asof_engine          passed    910 s
        SIGNOFF PASS asof_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-asof_lane           passed      1 s
    scan-asof_dist           passed      1 s
    scan-asof_engine         passed      2 s
    reset                    passed      2 s
    flat                     passed     20 s
    checks-asof_lane         passed      1 s
    checks-asof_dist         passed      1 s
    checks-asof_engine       passed      0 s
    build-eco                passed     40 s
    run-asof_lane_eco        passed    370 s
        SIGNOFF PASS asof_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    run-asof_engine_eco      passed    868 s
        SIGNOFF PASS asof_engine_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-eco                 passed      1 s
    flat-eco                 passed     23 s
    eco-cells                passed      5 s
    handoff                  passed    155 s
    21 passed, 0 failed

Each of the five reports says that the release bars applied and lists no check left unrun, and
the record check passed at every level against ``runs/signoff.csv`` as committed in 32d3044. The
netlists, DEF, GDS and SPEF of every level and the ECO lane's DEF were byte for byte those of the
build from which the recorded figures and runs 016 to 019 were taken. The checks that printed
"not applicable" gave the same reasons as in run 014.

CI (``bash .ci/run``) passed all 11 steps on another clean clone of 32d3044 with an empty HOME,
in 10 minutes while the release run shared the machine.

Unchecked or open at the release
--------------------------------

* DRC ran on the command's sample of windows, as in run 014.
* The targets missed and the margins that fell are listed in the README: the lane's
  standard-cell power and the engine's total, the tie count, the hold-cell aim, and the reset
  assertion bound, which now binds flat setup.
* The surviving mutants of run 013 stand, each with its reason. RTL and testbench are unchanged.
* No DRC or LVS was run on the hand-off GDS files apart from the sign-off's own runs on the same
  files.

Against release 1.0
-------------------

Release 1.0's figures are those of runs 013 and 014. Cells are kit cells of the final database
without taps and fill (``make cell-counts``).

.. list-table:: Placed cells by class and level, release 1.1 (release 1.0)
   :header-rows: 1

   * - level
     - placed
     - hold
     - clock
     - tie
     - without hold, clock and tie
   * - lane
     - 21,549 (23,228)
     - 1,391 (2,055)
     - 656 (606)
     - 170 (1,236)
     - 19,332 (19,331)
   * - distributor
     - 21,339 (21,621)
     - 2,840 (3,161)
     - 259 (259)
     - 0 (0)
     - 18,240 (18,201)
   * - top, own cells
     - 8,963 (9,288)
     - 849 (1,171)
     - 86 (103)
     - 9 (9)
     - 8,019 (8,005)
   * - engine
     - 116,498 (123,821)
     - 9,253 (12,552)
     - 2,969 (2,786)
     - 689 (4,953)
     - 103,587 (103,530)

.. list-table:: Power by level, workload at TT, release 1.1 (release 1.0), mW
   :header-rows: 1

   * - level
     - total
     - standard cells
     - register files, Liberty (estimate)
     - register files, assumed (estimate)
   * - lane
     - 137.9 (137.6)
     - 7.9 (7.6)
     - 109.6 (109.6)
     - 20.4 (20.4)
   * - distributor
     - 11.19 (11.23)
     - 11.19 (11.23)
     - 
     - 
   * - top, own cells
     - 2.30 (2.38)
     - 2.30 (2.38)
     - 
     - 
   * - engine
     - 565.1 (564.1)
     - 45.2 (44.1)
     - 438.4 (438.4)
     - 81.6 (81.6)

Standard-cell power fell where the distributor and the top lost cells, but rose by 0.29 mW in
each lane, and so the lane's and the engine's totals rose. The register files' clock buffers
draw 0.27 mW more than the leaf buffers gave back, and the lane's remaining hold cells on data
inputs toggle with the data (run 017). This misses the target that no level's total rises.

.. list-table:: Worst slack, release 1.1 (release 1.0), ps
   :header-rows: 1

   * - configuration
     - setup, SS
     - hold, every corner
   * - lane
     - +67.5 (+49.7)
     - +10.2 (+8.6)
   * - distributor
     - +19.6 (+10.3)
     - +9.2 (+9.1)
   * - top
     - +42.6 (+40.6)
     - +13.6 (+12.4)
   * - ECO lane
     - +66.9 (+49.3)
     - +10.2 (+8.6)
   * - ECO top
     - +42.6 (+40.6)
     - +13.6 (+10.1)
   * - flat, base
     - +14.7 (+4.8)
     - +10.1 at FF (+10.0)
   * - flat, ECO
     - +14.3 (+4.8)
     - +10.1 at FF (+10.0)

Every figure is at or above the smaller of release 1.0's and +10 ps. Flat setup is now bound by
the reset assertion into the lanes (+14.3 ps in the ECO revision, +18.4 ps in the base), which
had +168 ps in release 1.0; see run 019 and the README.

.. list-table:: Minimum-delay budget in flat timing, release 1.1
   :header-rows: 1

   * - budget
     - mode and corner
     - earliest change
     - margin
   * - ``cfg_tolerance`` into each lane, 30 ps
     - func and shift, FF
     - 54.7 ps
     - +24.7 ps
   * - 
     - func and shift, SS
     - 152.4 ps
     - +122.4 ps
