Run 038: the four-way top's first full pass
===========================================

The four-way top holds the distributor of run 037 and four lanes of run 036 as hardened blocks.
Its settings (``flow/asof_engine_4way.cfg.tcl``) read the partitions' outlines and the
distributor's clock pin from their views, so the top follows the lane's LEF as it is.

Outline
-------

The lanes are 167.238 x 74.52 um and the distributor 17.496 x 307.8 um, as tall as the stack of
four lanes and three 3.24 um channels. Down, the die holds the stack, a 6.48 um channel, the
16.2 um north strip and the margins: 331.56 um. At 3:2 that gives 221.022 um across (4,093
sites), while the distributor, a lane, two channels and the grade's west and east columns take
209.574 um. The 11.448 um left over go to the east column, which becomes 20.844 um wide. The
channels carry the nets between partition pins unbuffered and their wire is part of the
partition budgets, so they stay at 6.48 um, and the east column holds the top's own cells and
both spines. The die is 221.022 x 331.560 um (73,282 um2, estimate about 73,300), ratio
1.5001.

.. list-table:: Placements and pins derived from the outline (um)
   :header-rows: 1

   * - item
     - 900 MHz grade
     - four-way
   * - distributor
     - 1.968 to 21.516
     - 1.968 to 19.464
   * - lanes (x), stack top (y)
     - 27.996 to 183.570, 273.816
     - 25.944 to 193.182, 308.376
   * - ``clk`` span on the north edge
     - 85.0 to 95.0
     - 85.4 to 95.4 (pin at 89.4)
   * - ``rst_n`` and ``test_mode`` span
     - 22.0 to 27.5
     - 20.0 to 25.4
   * - reset cones and spine source
     - 24.5, 279.0
     - 22.7, 313.6
   * - spare regions
     - east column and north strip
     - the same, 8 and 6 squares, 70 cells
   * - M7 pair on the lanes' middle
     - 105.783
     - 109.563
   * - M7 pair on the distributor's middle
     - 11.742
     - 10.716

The ``clk`` span is centred where its wire across and down to the distributor's clock pin is as
long as its wire east to the bend of the lanes' spine, and ``rst_n`` sits over the west channel.
The power-grid stage now finds the M7 pairs' offsets from the placed partitions
(``pdn_centred_straps``). With the grade's offsets the lanes' pair would stand 3.78 um west of
their middle and the distributor's 1.03 um east of its own. The released tops set none, and their
``3_pdn.def`` at both grades came out byte for byte as built.

The lead of the top's register tree over the distributor's clock pin stays at the grade's 140 ps
at FF. The taller distributor's views ask for 8 to 11 ps more hold at its west data pins, but a
third delay buffer ahead of the tree would have moved the top's registers about 21 ps later at
SS, which comes off the west valid inputs' setup. The tree took one or two delay buffers (lead
141.2 to 146.8 ps at FF, 230.0 to 242.3 ps at SS).

Passes
------

The top was laid out three times, once on each distributor that came out of run 037 (D2, D5 and
D6) with the lane of run 036. The second pass also took the top's repair without hold padding
(run 035), which left one delay cell ahead of the core reset synchronizer's clear instead of two.
Its sign-off run was stopped when the distributor changed under it.

.. list-table:: Top passes (ps)
   :header-rows: 1

   * - pass
     - distributor
     - finish, setup / hold
     - flat, func SS setup / FF hold
     - reset bound, flat func SS
     - top's part of the bound to the distributor / lanes
   * - P1
     - D2
     - +58.2 / +48.2
     - +16.7 / +10.0
     - +91.9
     - 398.8 / 482.7
   * - P2
     - D5
     - +65.4 / +36.7
     - +18.6 / +10.0
     - +72.5
     - 401.9 / 471.2
   * - P3
     - D6
     - +33.5 / +33.9
     - +7.0 / +10.0
     - +103.6
     - 389.5 / 475.4

Partition budgets
-----------------

The channel between the distributor and the lanes carries no cell. In P1 and P3 the lanes'
mean clock arrival followed the distributor's by 63 to 75 ps at SS and 41 to 50 ps at FF, and the
paths from the distributor into the lanes kept 506 ps or more of setup at SS. The channel thus
needs none of its 150 ps, and run 037 moves 50 ps of it to the distributor (300 ps), which the
lane's 400 ps input delay leaves unchanged.

The ``rst_n`` maxima follow the rule of the grade: the top's part of the assertion bound up to
the partition's pin, at SS, flat. The distributor's pin took 398.8 ps in P1 (two delay cells of
72.5 and 37.2 ps ahead of the synchronizer's clear) and 401.9 ps in P2 (one HB4xp67 of 106.5
ps), over the grade's 390 ps. Its budget is now 410 ps, which leaves it 121 ps from its pin to
the ready outputs (it takes about 72 ps). The lanes' pins took 471 to 483 ps against 550 ps, which
stays. The minima follow the partition port rule, the earliest release at FF less 10 ps and
rounded down to 5 ps:

.. list-table:: Earliest release after each partition's mean clock arrival, flat at FF (ps)
   :header-rows: 1

   * - pins
     - P1 (func, shift)
     - P2
     - P3
     - by the rule
     - minimum
   * - distributor ``rst_n``
     - 34.6, 39.7
     - 57.8, 60.2
     - 70.9, 73.9
     - 20
     - 20 (grade 30)
   * - lane ``rst_n``
     - 65.9, 71.0
     - 73.8, 76.2
     - 79.0, 82.0
     - 55
     - 30
   * - lane ``cfg_tolerance``
     - 16.4
     - 20.3
     - 0.1
     - 0
     - 30, missed

The distributor's minimum falls to 20 ps, as P1 needs. The lanes keep 30 ps for ``rst_n``, below
the rule as in the grade. Their ``cfg_tolerance`` minimum of 30 ps is missed in every pass,
because the four-way lanes' trees end later than the released lanes' while the top's registers
stand where the distributor's clock lead puts them. Hold through those pins holds in flat timing
(+36.7 ps into lane 0 at FF in P3), and the top's own repair meets the lanes' views, but the
lanes' constraints assume more than the top gives. By the rule the lanes' minimum is 0. That is
a change of the lane's constraints and of its layout, and it is left to the lane.

Results of P3
-------------

``make flat-timing DERIVATIVE=4way`` (every level's final netlist and parasitics, the partitions'
at each instance, the derivative's budgets) fails only on that budget::

    budget asof_lane cfg_tolerance*       minimum  30.0, earliest    0.1 at u_lane0/cfg_tolerance[4], margin  -29.9
    Error: flat_timing.tcl, 316 flat timing func_FF fails: budget asof_lane cfg_tolerance* missed by 29.9 ps

.. list-table:: Flat timing of the four-way engine, P3 (ps)
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
     - reset bound
     - distributor / lane ``rst_n`` earliest
   * - func SS
     - +7.0 (inside the distributor)
     - +26.9
     - +103.6
     - 137.3 / 132.3
   * - func FF
     - +300.2
     - +10.0
     - +326.4
     - 70.9 / 79.0
   * - shift SS
     - +3230.6
     - +26.9
     - 
     - 140.3 / 140.2
   * - shift FF
     - +3615.8
     - +10.0
     - 
     - 73.9 / 82.0

The west valid inputs keep +33.5 ps of setup at SS (+57.3 in the 900 MHz engine). The scan shift
through all nine chains passed on the final netlists (``make scan-sim LEVEL=asof_engine
SCAN_STAGE=6_final``; chains 0 and 1 hold 6,214 and 6,215 flops, chains 2 to 7 about 4,035, chain
8 197), and so did the distributor's. ``make checks`` passed at the top, and ``make cell-counts``
gives 8,955 cells other than spares (-0.1% against release 1.2), 1,099 of them hold cells, and 70
spares with their ties, 0.78% of the level's cells.

The first whole sign-off run of P3 (``signoff run signoff/asof_engine_4way.toml -j 6``) failed
on levels and record. The distributor's whole run of run 037 had judged this GDS, but another
run of the same configuration had just started in ``build/signoff`` when the check read it::

    fail asof_dist: no run of its own has judged this GDS; see 'signoff help levels'

Once that run had passed, and the lane's of run 036 too, levels passed, and a second whole run
failed only on its record, since ``runs/signoff.csv`` has no row for the derivative's top::

    SIGNOFF FAIL asof_engine_4way (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Setup is +38.4 ps at SS and hold +8.4 ps at FF against the partitions' views, clock latency
279.1 ps at SS with 51.5 ps of skew, and 662.3 mW with each partition at the figure of its own
run (162.1 mW a lane, 11.7 mW for the distributor). IR drop is 0.86% against 1% on the M7 pairs
centred by query. DRC had no marker outside the stock rules on its 157 windows. P1's run, on D2,
failed on levels and record as well (setup +53.6 ps, hold +15.9 ps), when neither partition's
run had passed and the lanes counted only as their views state.

Record
------

Once the lane's and the distributor's whole runs in ``build/signoff`` had passed on the final
GDS, ``signoff run signoff/asof_engine_4way.toml -j 6 --record`` on P3 gave SIGNOFF PASS (29
passed, levels and goals included) and wrote the top's figures into ``runs/signoff.csv``: setup
+38.4 ps, hold +8.4 ps, 662.3 mW, 11,225 timed endpoints. The top's final netlist is proved
equal to the RTL (``make equivalence-final LEVEL=asof_engine DERIVATIVE=4way``), as are the
lane's and the distributor's at four ways.

Open
----

* The lanes' ``cfg_tolerance`` minimum (above).
* The top's part of the reset bound to the distributor's pin moves by some 12 ps from one pass to
  the next (389.5 to 401.9 ps), against 410 ps. The delay cell ahead of the synchronizer's clear
  that removal needs is 80 to 107 ps of it.
* DRC ran on the sign-off command's sample of windows, not on the whole die.
