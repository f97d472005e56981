Runs
====

One row for each run that reached a stage we judged. Timing is setup at SS (0.63 V, 100 C) with the
functional constraints (30 ps uncertainty, 5% derates, 10% on the register-file macros), with
placement parasitics up to detailed placement and extracted parasitics after routing. Cells are
placed standard cells (taps included, no fill); area is the die. A dash means the stage did not
give that figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - die (um)
   * - 001
     - 4051dd7
     - asof_lane (2 ways)
     - synthesis
     - -224 (unbuffered)
     - -
     - -
     - -
     - -
     - 12,183
     - -
   * - 001
     - 4051dd7
     - asof_dist
     - synthesis
     - -33 (unbuffered)
     - -
     - -
     - -
     - -
     - 14,778
     - -
   * - 001
     - 4051dd7
     - asof_engine (own cells)
     - synthesis
     - +1 (unbuffered)
     - -
     - -
     - -
     - -
     - 5,284
     - -
   * - 002
     - 4051dd7
     - asof_lane (2 ways)
     - detailed placement
     - +79.1
     - 0
     - -
     - 0
     - -
     - 14,323
     - 127.17 x 54.00
   * - 002
     - 4051dd7
     - asof_dist
     - detailed placement
     - +24.2
     - 0
     - -
     - 0
     - -
     - -
     - 22.52 x 235.44
   * - 002
     - 4051dd7
     - asof_engine
     - detailed placement
     - +138.0
     - 0
     - -
     - 0
     - -
     - -
     - 174.58 x 259.20
   * - 003
     - 4051dd7 with WAYS = 3
     - asof_lane (3 ways)
     - detailed placement
     - +50.3
     - 0
     - -
     - 0
     - -
     - 20,228
     - 190.35 x 54.00
   * - 004
     - be56ba3
     - asof_lane (3 ways)
     - detailed placement
     - +51.8
     - 0
     - -
     - 0
     - -
     - 20,090
     - 155.57 x 65.88
   * - 004
     - be56ba3
     - asof_dist
     - detailed placement
     - +11.1
     - 0
     - -
     - 0
     - -
     - 16,002
     - 19.55 x 273.24
   * - 004
     - be56ba3
     - asof_engine (own cells)
     - detailed placement
     - +115.0
     - 0
     - -
     - 0
     - -
     - 6,189
     - 199.96 x 299.97
   * - 005
     - 4be77c4
     - asof_lane (3 ways)
     - sign-off (whole)
     - +67.3
     - 0
     - +8.5
     - 1 (global)
     - 0
     - 23,700
     - 155.57 x 65.88
   * - 006
     - 82f9c63
     - asof_dist
     - finish and sign-off (whole)
     - +10.3 (sign-off SS)
     - 0
     - +9.1 (FF)
     - 5 (global)
     - 0
     - 21,621
     - 19.55 x 273.24
   * - 007
     - 425bafb
     - asof_lane (3 ways)
     - sign-off (whole): SIGNOFF PASS
     - +49.7
     - 0
     - +8.6
     - 0
     - 0
     - see signoff.csv
     - 155.57 x 65.88
   * - 008
     - 4b1d07b
     - asof_dist
     - sign-off (whole, recorded): SIGNOFF PASS
     - +10.3
     - 0
     - +9.1
     - 5 (global)
     - 0
     - 21,621
     - 19.55 x 273.24
   * - 009
     - 5d777ee
     - asof_engine
     - final database; partial sign-off runs
     - -93.7 (flat, func SS)
     - -
     - -14.9 (flat, FF)
     - -
     - 812 (M4.W.3)
     - -
     - 199.96 x 299.97
   * - 009
     - after 5cfd6a9
     - asof_engine
     - sign-off (whole): SIGNOFF FAIL
     - +30.5 (-180.7 flat, func SS)
     - 0
     - +11.9 (-7.4 flat, FF)
     - 0
     - 812 (M4.W.3)
     - 8,610 of its own
     - 199.96 x 299.97
   * - 011
     - c726ac8
     - asof_lane
     - sign-off (whole): SIGNOFF PASS, register-file rails drawn
     - +49.7
     - 0
     - +8.6
     - 0
     - 0
     - see signoff.csv
     - 155.57 x 65.88
   * - 011
     - c726ac8
     - asof_engine
     - sign-off (whole, recorded): SIGNOFF PASS
     - +33.2 (+2.9 flat, func SS)
     - 0
     - +11.9 (+10.0 flat, FF)
     - 0
     - 0
     - see signoff.csv
     - 199.96 x 299.97
   * - 012
     - d78b7da
     - asof_lane (ECO)
     - sign-off (whole, recorded): SIGNOFF PASS
     - +49.3
     - 0
     - +8.6
     - 0
     - 0
     - 10 added, 14 removed
     - 155.57 x 65.88
   * - 012
     - d78b7da
     - asof_engine (ECO)
     - sign-off (whole, recorded): SIGNOFF PASS
     - +33.2 (+0.4 flat, func SS)
     - 0
     - +11.3 (+10.0 flat, FF)
     - 0
     - 0
     - see signoff.csv
     - 199.96 x 299.97
   * - 013
     - 21efa74
     - asof_engine
     - sign-off (whole, recorded): SIGNOFF PASS, lanes' reset spine
     - +40.6 (+4.8 flat, func SS; reset bound +113.0)
     - 0
     - +12.4 (+10.0 flat, FF)
     - 0
     - 0
     - see signoff.csv
     - 199.96 x 299.97
   * - 013
     - 21efa74
     - asof_engine (ECO)
     - sign-off (whole, recorded): SIGNOFF PASS
     - +40.6 (+4.8 flat, func SS; reset bound +113.0)
     - 0
     - +10.1 (+10.0 flat, FF)
     - 0
     - 0
     - see signoff.csv
     - 199.96 x 299.97
   * - 014
     - 1e56451
     - all five configurations
     - release 1.0: make signoff with the release bars, clean clone, 21 of 21 steps
     - as run 013
     - 0
     - as run 013
     - 0
     - 0
     - as run 013
     - as run 013
   * - 015
     - ab8271d
     - all three levels, both revisions
     - hand-off SDC with common-path credit, on the release 1.0 layouts
     - as run 013
     - 0
     - as run 013
     - 0
     - 0
     - as run 013
     - as run 013
   * - 016
     - 5406b2a
     - asof_lane
     - shared tie cells: 170 ties (1,236)
     - +67.5 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 21,549 placed kit cells
     - 155.57 x 65.88
   * - 017
     - 5406b2a
     - asof_lane
     - register-file clocks three buffers nearer the root: 101 hold cells on their inputs (360)
     - +67.5 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 21,549 placed kit cells
     - 155.57 x 65.88
   * - 018
     - 5406b2a
     - all three levels
     - scan chains ordered on the tree: 478, 96 and 33 hold cells on scan links (1,363, 399, 178)
     - lane +67.5, distributor +19.6, top +42.6 (sign-off)
     - 0
     - lane +10.2, distributor +9.2, top +13.6
     - 0
     - 0
     - 21,549, 21,339 and 8,963 placed kit cells
     - as run 013
   * - 019
     - 5406b2a
     - engine, flat
     - partition minimum delays: cfg_tolerance 30 ps into the lanes, margin +24.7 at FF; distributor budget dropped after route overflow
     - +14.7 flat (func SS)
     - 0
     - +10.1 flat (FF)
     - 0
     - 0
     - 116,498 placed kit cells
     - 199.96 x 299.97
   * - 020
     - 32d3044
     - all five configurations
     - release 1.1: make signoff with the release bars, clean clone, 21 of 21 steps
     - lane +67.5, distributor +19.6, top +42.6 (+14.7 flat, +14.3 ECO)
     - 0
     - lane +10.2, distributor +9.2, top +13.6 (+10.1 flat, FF)
     - 0
     - 0
     - see signoff.csv
     - 199.96 x 299.97
   * - 021
     - 0454f14
     - engine, flat (release 1.1's layouts at 1.000 ns)
     - timing only: the released layouts against the 1 GHz constraints
     - lane -34.1, distributor -91.4, top -31.0 (-96.3 flat)
     - -1,510 (distributor)
     - +26.2 flat
     - -
     - -
     - 116,498 placed kit cells
     - 199.96 x 299.97
   * - 022
     - b0abbe4
     - asof_lane, asof_dist, asof_engine (1 GHz)
     - first layouts: routing allowance of the lane, M3 and M5 held back in the distributor
     - lane +16.0, distributor +19.2 (sign-off)
     - 0
     - lane +8.8, distributor +5.0
     - distributor 158 to 0
     - 0
     - lane 22,477, distributor 21,391
     - 155.57 x 65.88, 19.55 x 273.24
   * - 023
     - 9f0838e
     - engine, flat (1 GHz)
     - the reset assertion bound: partition reset budgets, the top's synchronizer and repairs
     - reset bound -92.7 to +113.3 flat (func SS)
     - 0
     - +10.1 flat (FF)
     - 0
     - 0
     - -
     - 199.96 x 299.97
   * - 024
     - 2050023
     - all five configurations of the 1 GHz grade
     - signed off and recorded; the distributor's outputs to the lanes at 680 ps
     - lane +9.2, distributor +26.5, top +30.6 (+1.8 flat)
     - 0
     - lane +6.6, distributor +7.9, top +8.3 (+9.9 flat, FF)
     - 0
     - 0
     - 119,154 placed kit cells
     - 199.96 x 299.97
   * - 025
     - cd4d1b0
     - all ten configurations, both grades
     - release 1.2: make signoff with the release bars, clean clone, 21 of 21 steps a grade
     - 900 MHz: lane +67.5, distributor +19.6, top +42.6 (+14.7 flat); 1 GHz: +9.2, +26.5, +30.6 (+1.8 flat)
     - 0
     - 900 MHz: +10.2, +9.2, +13.6 (+10.1 flat); 1 GHz: +6.6, +7.9, +8.3 (+9.9 flat)
     - 0
     - 0
     - see signoff.csv
     - 199.96 x 299.97
   * - 026
     - d0c5af7
     - 1 GHz lane with spare cells, and its metal-only ECO
     - signed off; ECO frozen, equivalence and RTL checks passed
     - lane +19.2
     - 0
     - lane +2.8, then +10.6 with the shift-mode ``rst_n`` minimum
     - 0
     - 0
     - 22,108 placed kit cells, 156 of them spares
     - 155.57 x 65.88
   * - 027
     - 813923f
     - 1 GHz distributor, routing and finish from release 1.2's tree
     - port budgets counted on the extracted tree; lane outputs within 0.4 ps between the stages
     - +16.1 (sign-off timing; release 1.2 +26.5)
     - 0
     - +8.6
     - 0
     - 0
     - -
     - 19.55 x 273.24
   * - 028
     - 6823d39
     - 900 MHz grade, five builds before the spare cells
     - flat timing passed, reset bound +112.5 (release 1.2 +18.35)
     - flat +22.6
     - 0
     - flat +9.9
     - 0
     - 0
     - -
     - 199.96 x 299.97
   * - 029
     - a73e491
     - every base layout of both grades, with spare cells
     - signed off level by level; flat timing passed, reset bound +61.9 (900 MHz), +95.9 (1 GHz)
     - 900 MHz: lane +38.0, distributor +20.4, top +50.6 (+16.1 flat); 1 GHz: +12.3, +18.4, +36.8 (+4.4 flat)
     - 0
     - 900 MHz: +9.8, +6.3, +12.2 (+10.3 flat); 1 GHz: +8.8, +9.3, +10.1 (+10.0 flat)
     - 0
     - 0
     - engine 117,103 (900 MHz), 116,693 (1 GHz)
     - 199.96 x 299.97
   * - 030
     - a73e491
     - metal-only ECO of both grades
     - ECO lanes signed off; 0 cells added, removed, resized or moved; V1 to M6 differ
     - 900 MHz lane +36.7 (+16.1 flat); 1 GHz lane +12.1 (+4.2 flat)
     - 0
     - +8.3 and +8.7 (+10.3 and +10.0 flat)
     - 0
     - 0
     - 82 and 80 cells on changed nets
     - 155.57 x 65.88
   * - 031
     - b48dd30
     - release 1.3, both grades and revisions
     - release run from a clean clone: 21 of 21 steps a grade, all ten configurations SIGNOFF PASS with the release bars
     - 900 MHz: lane +38.0, distributor +22.2, top +50.0 (+16.1 flat); 1 GHz: +12.3, +18.3, +34.9 (+4.4 flat)
     - 0
     - 900 MHz: +9.8, +6.2, +9.1, ECO top +3.5 (+10.3 flat); 1 GHz: +8.8, +9.3, +10.8, ECO top +7.8 (+10.0 flat)
     - 0
     - 0
     - engine 117,069 (900 MHz), 116,690 (1 GHz)
     - 199.96 x 299.97
   * - 032
     - 9e58cf0
     - exclusive-compare lane of both grades, held route with the clock's spacing
     - 900 MHz: both configurations signed off; 1 GHz: sign-off passed but flat timing failed, so that grade routes without the rule
     - 900 MHz: lane +38.1, top +50.0 (+16.1 flat); 1 GHz with the rule: lane +12.1, top +34.9 (-6.8 flat)
     - 0
     - 900 MHz: lane +9.4, top +9.0 (+10.3 flat); 1 GHz with the rule: +8.8, +10.8
     - 0
     - 0
     - 82 and 80 cells on changed nets
     - 155.57 x 65.88
   * - 033
     - a2ca17f
     - release 1.3.1, both grades and revisions
     - release run from a clean clone: 21 of 21 steps a grade, all ten configurations SIGNOFF PASS with the release bars
     - 900 MHz: lane +38.0, distributor +22.2, top +50.0, ECO lane +38.1 (+16.1 flat); 1 GHz: +12.3, +18.3, +34.9 (+4.4 flat)
     - 0
     - 900 MHz: +9.8, +6.2, +9.1, ECO top +9.0 (+10.3 flat); 1 GHz: +8.8, +9.3, +10.8, ECO top +7.8 (+10.0 flat)
     - 0
     - 0
     - engine 117,069 (900 MHz), 116,690 (1 GHz)
     - 199.96 x 299.97
   * - 034
     - b4e8476
     - every level of both grades and revisions, with the router's own calls behind tools/
     - GDS: all ten layouts equal release 1.3.1's byte for byte; the OpenROAD call check passes (0 of 183 commands, 163 options, 15 properties and 94 methods missing)
     - as run 033 (the same layouts)
     - 0
     - as run 033
     - 0
     - 0
     - as run 033
     - 199.96 x 299.97
   * - 035
     - cb322e6
     - engine top of both grades, built again on release 1.3.1's partitions without the hold padding of the repair on extracted wires
     - timing sign-off groups of the four top configurations passed; flat timing passed; reset bound +78.6 (1 GHz, release +38.8), +98.4 (900 MHz, release +61.6)
     - 1 GHz top +34.9 (+4.4 flat); 900 MHz top +50.0 (+16.1 flat)
     - 0
     - 1 GHz: top +10.3, ECO top +7.8 (+10.0 flat); 900 MHz: +9.1, +9.0 (+10.3 flat)
     - 0
     - 0
     - top's own 8,089 (1 GHz), 8,111 (900 MHz)
     - 199.96 x 299.97
   * - 036
     - 1e85031
     - asof_lane, four ways (derivative), macro 8 north in column 2 (2fb284a), then south in column 10
     - first layout: detailed route stopped after 1,400 s at 22 to 572 markers over two full-height columns; second: GDS, SIGNOFF PASS
     - placement +44.8 (insert loop +114.0); global route +24.8, then -14.6; sign-off +26.6
     - 0
     - +9.2
     - 3, then 1
     - first stopped; second 0
     - 28,484 without taps and fill
     - 167.24 x 74.52
   * - 037
     - 74b8424
     - asof_dist, four ways (derivative), the grade's budgets (D1), then 300 ps to the lane pins (D2)
     - D1: the finishing stage missed and kept no layout; D2: GDS and views, sign-off failed only on record
     - D1: global route -40.9, finish -27.4; D2: global route -8.6, sign-off +22.7
     - 0 (D2)
     - D2: +8.7
     - 0
     - 0
     - 21,835 without taps and fill (D2)
     - 17.50 x 307.80
   * - 037
     - 2258297
     - asof_dist, four ways, with the derivative's reset budgets (D3 to D6)
     - D3 and D4 stopped at global route; D5 and D6 GDS; D6 SIGNOFF OPEN (record), then SIGNOFF PASS once recorded
     - global route -47.9, -30.5, -21.2, -30.4; D6 sign-off +11.7
     - 0 (D6)
     - D6: +8.6
     - 0
     - 0
     - 22,190 without taps and fill (D6)
     - 17.50 x 307.80
   * - 038
     - 06fd10a
     - asof_engine, four ways, on the D2 distributor (P1)
     - GDS; sign-off failed on levels and record; flat timing failed on the lanes' cfg_tolerance minimum
     - finish +58.2; sign-off +53.6 (+16.7 flat)
     - 0
     - +15.9 (+10.0 flat)
     - 0
     - 0
     - -
     - 221.02 x 331.56
   * - 038
     - 2258297
     - asof_engine, four ways, on the D6 distributor (P3), without the repair's hold padding
     - GDS; sign-off failed on levels and record; flat timing failed on the lanes' cfg_tolerance minimum; scan shift passed; with both partitions' runs passed, SIGNOFF PASS with --record
     - finish +33.5; sign-off +38.4 (+7.0 flat)
     - 0
     - +8.4 (+10.0 flat)
     - 0
     - 0
     - top's own 9,025 without taps and fill
     - 221.02 x 331.56
   * - 039
     - beef63d
     - lane and engine of both grades, base and exclusive compare (layouts from 0e7b760), with the ECO layer check held to the ten ECO masks
     - ``make eco-checks`` passed at both grades: only V1 to M6 differ, no held layer; the check's eight cases pass, and fail on the check before it
     - as run 035 (the same flow)
     - 0
     - as run 035
     - 0
     - 0
     - as run 035
     - 199.96 x 299.97
