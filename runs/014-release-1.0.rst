Run 014: release 1.0
====================

Release 1.0 is commit 1e56451. It holds both revisions as signed off in run 013, the hand-off
target and the integration notes. The release run started from a clean clone of that commit,
with an empty build folder, and ran one command::

    make signoff SIGNOFF_FLAGS=--release THREADS=14

That builds every level to GDS, runs the sign-off command with the release bars on all five
configurations, runs the project's scripts, builds the ECO with its own runs and scripts, and
last builds the hand-off views of both revisions. It passed all 21 steps in 2,536 s (42 minutes)
on 15 cores::

    build-asof_lane          passed     76 s
    build-asof_dist          passed     43 s
    build-asof_engine        passed     25 s
    run-asof_lane            passed    282 s
        SIGNOFF PASS asof_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    run-asof_dist            passed    271 s
        SIGNOFF PASS asof_dist: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    run-asof_engine          passed    694 s
        SIGNOFF PASS asof_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-asof_lane           passed      1 s
    scan-asof_dist           passed      0 s
    scan-asof_engine         passed      2 s
    reset                    passed      1 s
    flat                     passed     17 s
    checks-asof_lane         passed      0 s
    checks-asof_dist         passed      1 s
    checks-asof_engine       passed      0 s
    build-eco                passed     23 s
    run-asof_lane_eco        passed    299 s
        SIGNOFF PASS asof_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    run-asof_engine_eco      passed    693 s
        SIGNOFF PASS asof_engine_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-eco                 passed      1 s
    flat-eco                 passed     16 s
    eco-cells                passed      5 s
    handoff                  passed     86 s
    21 passed, 0 failed

Each of the five reports says that the release bars applied and lists no check left unrun. The
record check passed at every level, so the release's figures are those of run 013. The netlists,
DEF, GDS and SPEF of every level, the ECO lane and the ECO top's GDS were byte for byte those of
run 013, and so was every file of the hand-off views of both revisions.

The checks that printed "not applicable" gave these reasons:

* ``frozen``: the configuration freezes nothing (only the ECO lane has a frozen table).
* ``antenna``: the kit has no antenna rules.
* ``rebuilt``: no committed view is listed.
* ``levels``: no macro is a hardened block, which holds for the partitions.
* ``macros``: the distributor holds no macro.
* ``faults``: no project fault is listed.

Unchecked or open at the release
--------------------------------

* DRC ran on the command's sample of windows: 36 of the lane's 112 and 120 of the top's 600. The
  release bars do not widen it.
* The margins named in run 013 stand: hold inside the lane +8.6 ps, and flat timing's worst setup,
  the distributor's own +4.8 ps.
* The surviving mutants of run 013 stand, each with its reason.
* The hand-off SDC reads outputs worse than the project's constraints, since numbers carry no
  common-path credit, and no DRC or LVS was run on the hand-off GDS files apart from the
  sign-off's own runs on the same files.
