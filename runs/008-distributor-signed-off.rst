Run 008: the distributor signed off
===================================

With the register-file models listed in the distributor's sign-off configuration (the engine's
bench, which tests the distributor where it stands, instantiates the lanes' macros), the whole
run on the routed distributor of run 006 failed only its record check::

    SIGNOFF FAIL asof_dist (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

One run with ``--record`` then wrote the distributor's rows of ``runs/signoff.csv`` and ended::

    SIGNOFF PASS asof_dist: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +10.3 ps at SS, hold +9.1 ps at FF, 0 router violations, IR drop 0.87% against 2%, power
11.2 mW on the workload, coverage 100% of lines and branches, mutants 28 of 30 and 18 of 20.

The four surviving mutants were read: a clock gate's test pin stuck at 1 (it only clocks data
whose valid is low), and three in the ``cfg_idle`` logic that move the idle flag by one or two
cycles, which the register block's fixed wait after idle absorbs. The interface leaves free how
long the readies stay low during a write, so no bench check can see them.
