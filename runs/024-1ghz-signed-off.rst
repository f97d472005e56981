Run 024: the 1 GHz grade signed off
===================================

The grade's five configurations were signed off on the layouts of commit 2050023 and later
commits that changed only documents, with ``--record`` (``make signoff-grade GRADE=1ghz
SIGNOFF_FLAGS=--record THREADS=7``; the ECO's two runs were started by hand beside it). Every
configuration gave SIGNOFF PASS apart from the record check, which the recording run skips.
Flat timing, the scan shifts of both revisions, the four-state reset simulations, the layout
checks and the hand-off views ran in the same sequence and passed.

The distributor needed one more change before this run. Its outputs to lanes 2 and 3 met at
sign-off (+19.2 ps) but missed by 9.2 ps at SS in the flow's own extraction after its
finishing stage, which the hand-off constraints are checked against. Three variants ran:

.. list-table:: Distributor, worst setup in the flow's final extraction (ps)
   :header-rows: 1

   * - variant
     - after routing
     - after the finishing stage
   * - repairs aiming 15 ps past the period, 720 ps outside the ``lane<N>_*`` outputs
     - -
     - +0.9
   * - 700 ps outside
     - +1.6
     - -17.4
   * - 680 ps outside, the last repair aiming 20 ps past the period
     - +20.5
     - +20.2

The first variant grew the repairs everywhere for 3 ps. The second showed that the finishing
stage, which places the fill cells and extracts again, reads up to 19 ps less on those outputs
than the routing stage did after its last repair. We did not look further into why. The third is the grade's: the
channel's share falls from 150 to 110 ps, which flat timing allows with over 400 ps to spare on
every distributor-to-lane path.

Sign-off
--------

.. list-table:: Sign-off figures, 1 GHz grade (ps unless stated)
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - clock latency, port skew
     - IR drop
     - power at TT (mW)
   * - ``asof_lane_1ghz``
     - +9.2
     - +6.6
     - 246, 21.2
     - 0.84%
     - 153.2
   * - ``asof_dist_1ghz``
     - +26.5
     - +7.9
     - 241, 19.2
     - 0.97%
     - 12.2
   * - ``asof_engine_1ghz``
     - +30.6
     - +8.3
     - 324, 46.8
     - 0.97%
     - 627.2

Latency (10 cycles) and throughput (8,000 operations per 1,000 cycles) are the bench's at
1.0 ns. Mutants killed: lane 96.7% (control 90%), distributor 96.7% (100%), engine 100% (90%).

Flat timing passed in both modes at both corners: setup +1.8 ps (inside the lanes), hold
+9.9 ps at FF (shift mode; +10.1 ps in func), the reset assertion bound +73.3 ps at SS. By class at SS: insert loop +92.5,
run-memory reads into the entry search +60.2, lane result stage +35.8, the distributor's port
logic +20.9 and crossbar +114.9, the result crossbar +154.0, input ports +33.0 and output
ports +73.3 ps.

.. list-table:: Minimum delays against the earliest change in flat timing (ps)
   :header-rows: 1

   * - pins
     - minimum
     - func FF
     - shift FF
     - func SS
   * - lane ``cfg_tolerance``
     - 30
     - 59.1
     - 59.1
     - 156.4
   * - lane ``rst_n``
     - 45
     - 78.7
     - 83.3
     - 125.3
   * - distributor ``rst_n``
     - 30
     - 55.1
     - 59.4
     - 112.9

Cells, SLVT and power
---------------------

.. list-table:: Placed cells (``make cell-counts``), 1 GHz grade against the 900 MHz grade
   :header-rows: 1

   * - level
     - placed
     - hold
     - clock
     - tie
     - target
   * - lane
     - 22,435 (21,549)
     - 1,370 (1,391)
     - 698 (656)
     - 171 (170)
     - 22,600
   * - distributor
     - 21,314 (21,339)
     - 2,869 (2,840)
     - 246 (259)
     - 0 (0)
     - 22,400
   * - top, own cells
     - 8,100 (8,963)
     - 230 (849)
     - 102 (86)
     - 8 (9)
     - 9,400
   * - engine
     - 119,154 (116,498)
     - 8,579 (9,253)
     - 3,140 (2,969)
     - 692 (689)
     - 122,200

The top's hold cells fell by 619, since its repairs now count the resets' removal and bounds as
sign-off does (run 023).

SLVT is 18.0% of the lane's cells (11.4% at 900 MHz), 9.7% of the distributor's (11.5%) and
1.8% of the top's (10.4%). ``make vt-slack`` sorts the SLVT logic cells by the worst setup slack
through them at SS: in the lane, of 3,130 outside the clock tree and on timed paths, 782 are
within 50 ps of the period, 687 within 100 ps, 1,531 within 200 ps and 130 beyond; in the
distributor 1,419, 196, 127 and 32 of 1,774. The lane's extra SLVT went to its paths within a
fifth of the period, not across the level.

Standard cells at TT on the bench's workload draw 9.05 mW in a lane (leakage 0.083 mW), 12.16 mW
in the distributor (0.036 mW) and 2.42 mW in the top's own cells (0.005 mW). Over the frequency
that is 9.05, 12.16 and 2.42 pJ a cycle, against 8.80, 12.44 and 2.55 pJ at 900 MHz (run 025,
the same layouts as run 020): +2.9%, -2.2% and -5.1%, within the 10% allowed. The register files add 121.4 mW a lane from their
Liberty and 22.7 mW assumed (estimates).

ECO
---

The exclusive-compare ECO ran by its script on the 1 GHz base lane: 10 cells added and 14
removed, none resized or moved (``make eco-cells``). Its ``[frozen]`` exceptions are the
removed tie cells and inverter and the added register, from that database.

``asof_lane_1ghz_eco`` gave SIGNOFF PASS with +8.7 ps of setup and +3.6 ps of hold. Flat timing
of the ECO revision passed with +1.3 ps of setup at SS (inside the lanes), the reset bound
+73.3 ps and hold +9.9 ps at FF, and its scan shift passed.
