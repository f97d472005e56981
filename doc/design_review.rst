=============
Design review
=============

The plan was reviewed before design work, independently of its authors, by working concrete
cases through it. Each finding below came with a failing case, and the
specification was changed as the fix column says. Findings R15 to R17 came from a second
review of the same kind. The row after R17 records the check that R12 requires for the move to
three ways. Findings R18 to R22 came from a closure review of the signed-off design, in which the
built design was read as its owner would hand it over. Findings R23 to R31 came from a review of
the plan for release 1.1 (the register files' clock ahead of the registers and the minimum-delay
budgets at the partition boundaries), given only the requirements and the changed
specification. Findings R32 to R54 came from a review of the 1 GHz grade, given only the
requirements, the grade's targets and the changed specification. Findings R55 to R59 came from
the review of the plan for release 1.3 (spare cells in the base layouts, the exclusive compare
in metal only and the 900 MHz reset budgets), which its targets already answer, and R60 to R77
from a review of the changed specification for that release, given only the requirements,
the release's targets and the specification. Findings R78 to R91 came from a review of the plan for the four-way derivative,
given only the requirements, its targets and the changed specification, and R92 to R96 are the
five findings of the plan's own review, which the plan already answers. Their fix column ends
with what the derivative's first full pass (runs 036 to 038) did about each. Tests are the
testbench's (``+test=NAME``), and runs are recorded in *Runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 32 19

   * - 
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - After inserts at offsets 10 to 90 to one series, a probe at 25 read block 1 and
       returned ``BEFORE_HISTORY``, although the entry at 20 was among the eight held.
     - serious
     - The head array keeps each series' older-block boundary in flops, and the block
       choice is three-way (newer block before the head, older block, wrapped positions).
       The directory keeps only key and newer boundary, so it does not grow.
     - ``+test=directed`` (ring wrap), the lane model (``make model``)
   * - R2
     - After an insert of key K and then a base move or a core reset, a probe of K still
       matched K in the probe-copy directory and returned ``HIT`` with an offset from the
       old base.
     - serious
     - Probes take valid, head and fill from the head-array flops, which a flush or reset
       clears.
     - ``+test=core_reset``, ``+test=registers`` (base change)
   * - R3
     - With ``T`` equal to a block boundary, a change of the exclusive bit between the block
       choice and the entry compares gave ``BEFORE_HISTORY``, which neither mode would
       return.
     - serious
     - Every register write stops and drains the engine before it takes effect.
     - ``+test=registers`` and ``+test=directed`` (equal timestamps) on the exclusive
       compare revision
   * - R4
     - With ``rst_n`` falling just after an edge, the registered ready stayed high at the
       next edge, so the sender counted a transfer that the reset then threw away.
     - serious
     - Each ready and result valid is ANDed with the asynchronously asserted reset state.
     - ``+test=core_reset``
   * - R5
     - With packets of several flits, a ring reset in mid-packet left the next node taking
       a later packet's header as data, and nothing could restore the framing.
     - serious
     - Each packet is one 64-bit flit. A node in ring reset passes nothing on and ignores
       what arrives.
     - ``+test=ring_reset``, the ring model (``make model``)
   * - R6
     - A core reset just after a write was acknowledged could clear ``ack`` before the slow
       ring side saw it, so the write was carried out again after the reset.
     - serious
     - Four-phase handshake. The ring side sees the core's reset state and answers RESET,
       and after its reset the core side waits to see ``req`` low before it takes a
       request.
     - ``+test=core_reset``, ``+test=both_reset``, the ring model (``make model``)
   * - R7
     - After an insert at base + 1,000 and a base move to base + 500, a probe at new base +
       700 returned ``NO_SERIES`` instead of ``HIT``.
     - serious
     - No hardware fix. Held offsets are relative to the old base and entries before the new
       base cannot be expressed in 32 bits, so a base move flushes all lanes and starts a
       new window. The specification says so, and the host moves the base between join
       windows.
     - ``+test=registers`` (base change)
   * - R8
     - At three ways, one order bit per set could not tell the two older ways apart after
       inserts to A, B, C and A again.
     - minor
     - The set state keeps the full order, ``W * (W - 1) / 2`` bits a set.
     - ``+test=directed`` (insertion order) at the way count that is built
   * - R9
     - After inserts at 100 and then 50 to one series, a probe at 60 missed, which broke the
       promise made for decreasing timestamps.
     - minor
     - The promise is weakened to a held entry at or before ``T``, or a miss. The algorithm
       and the reference model stay exact.
     - ``+test=directed`` (decreasing timestamps), ``+test=random``
   * - R10
     - Writing only the high half of the window base moved the base at once, dropped
       inserts, and flushed a second time at the low-half write.
     - minor
     - The high half is staged and the low-half write loads the whole base once.
     - ``+test=registers`` (window across a ``2^32`` boundary)
   * - R11
     - The directory was sized for 115 bits a way, while key and newer boundary need 96.
     - minor
     - ``ceil(96 * W / 46)`` macros a copy.
     - runs/ lane macro count at first synthesis
   * - R12
     - At three ways a lane needs 22 macros and three key compares in the insert loop,
       which neither the floorplan nor the loop's timing allowed for.
     - minor
     - The way count moves only to the value whose measured count is nearest 20,000 placed
       cells a lane, and such a move is reviewed again for macros, loop timing and
       floorplan.
     - *Runs*, runs 001 to 003 (lane cells at first synthesis and at trial placement)
   * - R13
     - About 900 to 1,600 macro input pins with a few hold buffers each take 6 to 10 points
       of a lane's free area, which no budget held.
     - minor
     - The run-memory write masks are tied, macro clock pins join the register tree after
       clock tree synthesis, and the remaining buffers count in the lane's cells and area.
     - runs/ hold-buffer count of the first routed lane
   * - R14
     - 54% of a 124 x 54 um lane reads 68.7% in sign-off's ``utilisation_pct``, which counts
       the macros.
     - minor
     - Starting utilization is defined as scan-inserted cell area over the core less the
       macro footprints, and the project's own script measures it.
     - runs/ utilization at every floorplan
   * - R15
     - Inserts of one series at 100 on port 0 and 200 on port 1, accepted on the same edge,
       can be granted 200 first. A probe at 150 then returns ``BEFORE_HISTORY`` instead of
       the entry at 100.
     - serious
     - The order rule applies to grant order, and the specification states it so. A series
       whose order matters uses one insert port, which keeps its order and still takes one
       insert a cycle.
     - ``+test=directed`` (one series on four insert ports), ``+test=random``
   * - R16
     - A finished ring response and a flit passing through the node both needed the same
       output slot.
     - serious
     - One outstanding request per engine. Passing flits and immediate answers take the
       arriving slot, and a finished response waits for an empty one.
     - ``+test=ring``, the ring model (``make model``)
   * - R17
     - Nothing said which tolerance a probe in flight used when TOLERANCE was written, so no
       test could check its status.
     - minor
     - Tolerance writes stop and drain like every write, and probes accepted before the
       write use the old value.
     - ``+test=registers`` (tolerance writes under traffic)
   * - R12, three ways
     - The lane at two ways measured 14,323 placed cells, about 5,700 short of 20,000, and at
       three ways 20,228, so the way count moved to three, and the move was checked again
       for macros, loop timing and floorplan.
     - minor
     - Macros: 7 a directory copy and 8 in the run memory (two banks of four), 22 a lane and
       88 in the engine. Loop timing: with three key compares the insert loop's worst placed
       path had +57 ps, so the loop keeps no stage. Floorplan: the lanes and the distributor
       are resized by the specification's rules to keep 54% and 52%, the 3:2 outline and
       channels of at most 12 um.
     - *Run 003: ways per set*, and the resized floorplan's runs in *Runs*
   * - R18
     - The limits at RTL freeze bound each level's outline (die area), but the project's
       limits files did not carry those goals, so no run checked them.
     - minor
     - The locked limits files are taken unchanged. The built outlines are within each goal.
     - the goals and lock checks in the whole runs of all five configurations (*Run 013:
       closure review*)
   * - R19
     - The reset bound passed flat by +2.9 ps (+0.4 ps in the ECO revision). The lanes' reset
       pins hung at the far end of the tree that resets the top's own registers, about 390 um
       from the synchronizer.
     - serious
     - The lanes' reset pins take a buffer spine of their own on M6 and M7, built before
       placement and kept from repairs. The bound now passes by +113.0 ps in both revisions.
     - ``make flat-timing`` and its ECO run (*Run 013: closure review*)
   * - R20
     - Mutants of the distributor's idle logic survived, since the bench accepted any length of
       the ready hold around a register write. Five others survived with no written reason.
     - minor
     - The bench times the hold to the cycle in a new run. The five that stay cannot change a
       port under the interface's rules, each for a reason given in the run record.
     - ``+test=drain``, the mutant scores in *Run 013: closure review*
   * - R21
     - A make include outside the tools' folder named the layout tool and its options.
     - minor
     - It calls the tools' make include, which now runs any layout script.
     - a search of the repository outside ``tools/`` for the tools' names (*Run 013: closure
       review*)
   * - R22
     - The specification gave the plan's cell counts as the design's, and they matched no count
       of the built design.
     - minor
     - The size table gives the plan beside the built design, counted in one way by
       ``make cell-counts``, with the reason for each difference.
     - *As-of join probe engine specification*, section Sizes and margins

   * - R23
     - The minimum-delay budgets were taken from flat timing at the fast corner and apply at both.
       Scaled by the trees' slow-to-fast ratio, the plan's own figures put the earliest change of
       ``cfg_base`` at about 31 ps and of ``cfg_tolerance`` at about 27 ps at the slow corner,
       under budgets of 35 and 30 ps.
     - serious
     - The budget is taken over both corners, both modes and every placement. Measured, the
       slow corner is far later (``cfg_tolerance`` 152.4 ps against 54.7 ps at the fast one),
       because the relative arrival grows with the delays. ``make flat-timing`` now checks each
       budget at both corners in both modes and fails below it. The distributor's budget was
       dropped for another reason (R24).
     - ``make flat-timing`` (*Run 019: partition budgets*)
   * - R24
     - The rule only raises minimum delays. Applied the other way, it gives about -20 ps at the
       lanes' probe and insert inputs and -25 ps at the distributor's west inputs, so those
       constraints, which keep 0, are optimistic. The text also said that the distributor buys
       the west inputs' hold, which a minimum of 0 does not make it do.
     - moderate
     - Kept at 0, since the partitions' own hold margin covers the difference and flat timing
       checks every such path at both corners (62 ps or more into the lanes and 15 ps or more into
       the distributor at the fast corner). The text now says which level buys which hold.
     - ``make flat-timing`` (*Run 019: partition budgets*)
   * - R25
     - The plan did not say whether the 43.0 and 45.2 ps came from a run with the 5% derates and
       extracted parasitics. Without them the derates alone would take about 18 ps.
     - moderate
     - They came from flat timing with the engine's constraints, derates included, and every
       level's extracted parasitics. The specification now says so and names the run.
     - ``make flat-timing`` (*Run 019: partition budgets*)
   * - R26
     - The gain of the register files' lead was not shown: write-data bits with less than 50 ps
       from clock to pin still need a cell, and the move must come before hold repair.
     - minor
     - The move comes before any hold repair. Hold cells on register-file inputs fell from 372 to
       101 a lane, with the worst hold at the register files' pins +22.6 ps at FF.
     - ``make hold-sources`` (*Run 017: register-file clocks*)
   * - R27
     - Setup was argued for the writes only. Read addresses and enables are sampled on the early
       clock too, and the lead was stated only at the fast corner.
     - minor
     - Every register-file input keeps 444 ps or more of setup at the slow corner, where the lead
       is 38 to 54 ps. The figures rest on the typical-only models with their 10% derate.
     - the lane's sign-off timing and the report in *Run 017: register-file clocks*
   * - R28
     - One 18 ps figure stood for 22 register files, whose buffers hang on nodes that may lie far
       away, and the move changes the load and skew of the registers left on those nodes.
     - minor
     - The spread is given, 16 to 35 ps at the fast corner. The lane's sign-off clock check
       (slew at clock pins, skew at port registers) passes, and the registers' skew is in the run.
     - the sign-off clock check (*Run 017: register-file clocks*)
   * - R29
     - The section on the lane still said that the register-file clock pins join the tree after
       clock tree synthesis, while the new text said that they are its sinks.
     - minor
     - The lane section now points to the clock distribution text.
     - *As-of join probe engine specification*, section Lane
   * - R30
     - Holding the top's tree 11 ps later at the fast corner would cost about 16.5 ps of the west
       valid inputs' 41.8 ps, which looks affordable, so the reason for keeping the plan was not
       shown.
     - minor
     - The reason now given is the distributor's share of the west hold, about 32 ps a path,
       which would need the tree some 40 ps later at the fast corner and 60 ps at the slow one.
       A partial move, which would spare only the top's share, was not tried and stays open.
     - *As-of join probe engine specification*, section Partition port budgets
   * - R31
     - The new figures named no run, and the non-zero minimum stood only in prose.
     - minor
     - Each figure names its run.
     - *As-of join probe engine specification*, sections Clock distribution and Partition port
       budgets
   * - R32
     - The reset section hung the synchronizer's flops three buffers nearer the root and the clock
       plan two, and the lanes' 45 ps minimum depended on which.
     - serious
     - Two buffers, in both places. Three moved the release 37 ps earlier at FF and broke both
       partitions' minimum delays.
     - flat timing of the two variants (*Run 023: the reset assertion bound at 1 GHz*)
   * - R33
     - The grade's constraints source the shared file, whose general entry covers ``rst_n``, so a
       later general setting could silently replace the 330 and 550 ps budgets, the fault behind
       release 1.1's miss.
     - serious
     - The grade's mode files set ``rst_n`` after the shared file. The sign-off command's port
       check compares each port's delays with its entry, and the ``rst_n`` entry stands ahead of
       the general one, so a lost setting fails sign-off.
     - the sign-off command's timing checks of ``asof_lane_1ghz`` and ``asof_dist_1ghz`` (*Run
       024*)
   * - R34
     - The ``rst_n`` maxima named no measured split of the reset path, and the delay cells on the
       lanes' reset (290 ps) did not match the 150 ps growth quoted from release 1.1.
     - serious
     - The specification gives the top's part to each pin in the released layouts (444 and 548 ps,
       233 ps of it unneeded delay cells) and the partitions' parts. The 291 ps are all the delay
       cells on the lanes' reset path, at the pin and behind the reset gate.
     - *Run 021: the released layouts timed at 1.000 ns*, flat timing (*Run 024*)
   * - R35
     - No constraint at the top holds the top's own part of the reset bound, so only flat timing
       checks it, as in release 1.1.
     - serious
     - None can at the partitions' pins: a view's setup arc at ``rst_n`` holds the partition's own
       reset path less its clock latency (295.6 ps for the distributor), so a limit there measures
       the wrong thing. The top's sign-off holds the whole bound through the views, and flat
       timing, which checks every part, runs in every ``make signoff``. Left as a weakness.
     - ``make flat-timing`` in ``make signoff`` (*Run 024*, *Run 025*)
   * - R36
     - The minimum delays were taken from the 900 MHz layouts, before the synchronizer moved, and
       ``cfg_tolerance`` and the zero minimums had no 1 GHz figure.
     - serious
     - Every minimum is checked against the earliest change in flat timing of the 1 GHz layouts at
       both corners in both modes, and the specification tabulates those figures.
     - ``make flat-timing GRADE=1ghz`` budget lines (*Run 024*)
   * - R37
     - The west valid inputs, 41.8 ps from their limit at 900 MHz, lose 61 ps net at 1 GHz and were
       not addressed.
     - serious
     - They close at 1 GHz after synthesis at the grade's period; the specification gives their
       flat slack.
     - flat timing classes ``input_ports`` and ``u_dist in`` (*Run 024*)
   * - R38
     - The MTBF section said no 1 GHz layout existed while other sections reported 1 GHz layout
       results.
     - serious
     - The MTBF's resolution times come from each grade's own layout, by ``runs/mtbf_paths.tcl``
       and ``runs/mtbf.py``.
     - ``python3 runs/mtbf.py``
   * - R39
     - The closure claims named no runs, and starting detailed routing from a 30 ps miss had no
       stated fallback.
     - serious
     - Each claim names its run with its figures. A larger miss at global route stops the flow, as
       in the 900 MHz grade.
     - *Run 022: the 1 GHz grade's first layouts*
   * - R40
     - The top's 0.97% IR drop equals the 900 MHz figure scaled with the clock, with 0.03 points to
       spare and no figure per rail.
     - serious
     - The figure is the sign-off's analysis of the 1 GHz top, with the register files' 1 GHz power
       and the lanes' own runs, for each rail. It is within the share, so the grid is unchanged,
       and the thin margin is listed as open.
     - the sign-off command's IR check of ``asof_engine_1ghz`` (*Run 024*)
   * - R41
     - The energy-per-cycle limit could not be checked: no 900 MHz baseline, no conditions, no
       treatment of leakage.
     - serious
     - The specification gives the baseline by level from release 1.1's run and both grades'
       standard-cell power over frequency at TT, on the bench's workload at each grade's period,
       with leakage apart.
     - the power split of the release runs (*Run 025*)
   * - R42
     - The exclusive-compare ECO at 1 GHz named no frozen table source, scan shift or flat timing,
       and its script had been built around the 900 MHz netlist.
     - serious
     - The script traces the 1 GHz base's own synthesized netlist. The frozen table's exceptions
       come from that ECO's database, and its sign-off, scan shift and flat timing run in ``make
       signoff`` for the grade.
     - ``make eco GRADE=1ghz``, ``asof_lane_1ghz_eco`` and ``asof_engine_1ghz_eco`` (*Run 024*)
   * - R43
     - The MTBF had no required value and ignored the four engines of a chip; at 1 GHz with tau 20%
       higher the request synchronizer reaches only years.
     - serious
     - The chip-level figures are given, the absence of a required value is stated, and the 1 GHz
       tau +20% case is an open risk: a third stage changes the ring handshake's frozen RTL.
     - ``python3 runs/mtbf.py``; open in the README
   * - R44
     - "Share in time" and "each partition gives up 111 ps" did not match the distributor's west-
       input row, which loses 61 ps.
     - minor
     - The text says the engine's outside budgets scale as locked and gives the 61 ps.
     - *As-of join probe engine specification*, section Partition budgets
   * - R45
     - The reset bound's start and end points were ambiguous, the lane's share was rounded, and the
       distributor's share to its registers was not stated.
     - minor
     - The bound is defined from the port, counted from the clock's edge, to every register's D or
       clear pin and the ready outputs. The table gives 640, 140 and 420 ps.
     - *As-of join probe engine specification*, section Reset assertion bound
   * - R46
     - Several reset figures named no run, and run 021's register-file paths were not marked as
       estimates.
     - minor
     - Each figure names its run, and paths through the register files are marked as estimates.
     - *As-of join probe engine specification*, sections Reset assertion bound and Closure
   * - R47
     - The 1 GHz MTBF reused the 900 MHz cells and clocking, and tau was simulated at 100 C only.
     - minor
     - Resolution times come from the 1 GHz layout. Temperature: the estimate stays at the slow
       corner's 100 C, and a cold-corner simulation was not run; listed as a limit of the estimate.
     - ``python3 runs/mtbf.py``
   * - R48
     - The SLVT claims gave no figures and called the clock buffers SLVT by choice against the aim
       of not spending SLVT across whole levels.
     - minor
     - The shares are given for both grades, the clock buffers stand as a stated exception (the
       tree's cells are chosen for insertion delay), and ``make vt-slack`` counts SLVT logic cells
       by the slack through them.
     - ``make vt-slack``, ``checks/vt_share.tcl`` (*Run 024*)
   * - R49
     - The hold, clock and tie cell report asked for by the targets was missing.
     - minor
     - The README and run 024 give them by level against the 900 MHz grade.
     - ``make cell-counts`` (*Run 024*)
   * - R50
     - Fixed die widths raise the starting utilization without comment, and the distributor's area
       goal was not stated.
     - minor
     - The text gives the kept widths, the one-point tolerance of the utilization check and the
       area goal.
     - ``checks/utilization.tcl``, the sign-off command's goals check
   * - R51
     - The targets table left out sign-off and flat timing.
     - minor
     - Both rows were added.
     - *As-of join probe engine specification*, section Targets
   * - R52
     - It was unclear whether the ring and reset tests run at the 1 GHz ratio of the clocks.
     - minor
     - The grade's design descriptions give every bench run ``+period_ns=1.0``, so all tests,
       coverage and mutants run at the grade's ratio.
     - the sign-off command's bench, coverage and mutants checks of the grade (*Run 024*)
   * - R53
     - The byte-for-byte rebuild of the 900 MHz grade named no check.
     - minor
     - The netlists, DEF, GDS and SPEF of every level are compared by MD5 with release 1.1's; the
       GDS writer stamps no time.
     - *Run 024*, and the release run (*Run 025*)
   * - R54
     - "The same skew bound" and "the distributor's head compares" were undefined.
     - minor
     - The skew bound is given (25 ps for the tree builder) and the head compares are named as the
       distributor ports' logic.
     - *As-of join probe engine specification*, sections Closure and Clock and power plan
   * - R55
     - Tied spare inputs would each take a tie cell of their own from the layout's repair, which
       would double the spares' cost and eat into the 1% headroom.
     - major
     - Each group's inputs share its tie cells, up to 14 inputs each, and the tie nets are kept from
       the repairs. ``make cell-counts`` gives spares and ties as a class of their own against the
       1% limit.
     - the spares stage's gate and ``make cell-counts`` (*Run 026*, *Run 029*)
   * - R56
     - A spare flop added by the ECO would change the clock tree's sinks and a chain's length, and
       the router would move unchanged wires.
     - major
     - Spare flops join the clock port's net before the tree is built and are stitched into the
       chains at the base. The ECO routes the changed nets with every other wire held as special
       wiring and checks that every other net matches the base DEF.
     - the frozen check's ``clock_tree`` and ``base_layers`` items, ``eco/held_nets.tcl`` (*Run
       026*, *Run 030*)
   * - R57
     - The old ECO count read the components only, so it would read zero for any metal-only change,
       and no check compared the masks.
     - major
     - The count takes every cell with a pin on a net whose connections changed, and the two GDS are
       compared layer by layer. Both were seen to fail on release 1.2's all-layer ECO and on edited
       inputs.
     - ``make eco-checks`` (*Run 030*)
   * - R58
     - The 1 GHz reset budgets rest on the 1 GHz top, so they could not be copied to the 900 MHz
       grade.
     - major
     - The 900 MHz maxima and minima are derived from that grade's own top and checked by flat
       timing.
     - *As-of join probe engine specification*, section Reset budgets at 900 MHz; ``make flat-
       timing`` (*Run 028*)
   * - R59
     - A rebuild could lose margin that release 1.2 had without any bar noticing.
     - major
     - Each figure of run 025 has a floor, the smaller of its release 1.2 value and +5 ps, and the
       release table gives both releases side by side.
     - *Run 031*
   * - R60
     - The 900 MHz ``rst_n`` maxima are fitted to one preliminary top, and nothing in the top's flow
       holds its part to them.
     - major
     - The top's repairs time the whole bound through the synchronizer's clear, and flat timing
       holds the bound and each partition's minimum in every ``make signoff``. The top's part is
       measured again on the release layouts. A repair-only limit at each partition's pin was not
       added and stays open.
     - ``make flat-timing`` (*Run 028*, *Run 031*)
   * - R61
     - At 900 MHz the wire from the top's last reset buffer to a partition's pin fell in neither
       budget, and the distributor's figures did not reconcile.
     - minor
     - The maxima hold at the partition's pin, as at 1 GHz; the figures are counted to the pin in
       the release's flat timing.
     - *As-of join probe engine specification*, section Reset budgets at 900 MHz
   * - R62
     - 30 ps for the distributor's minimum does not follow from the rule on the rebuilt layouts, and
       nothing holds the absence of delay cells on ``rst_n``.
     - minor
     - A minimum below the rule only asks more hold repair inside the partition, so 30 ps is kept at
       both partitions; the rule's figure is given beside it. The delay cells on ``rst_n`` are
       counted from ``make hold-sources`` in the run record; no gate holds them and that stays open.
     - *Run 028*
   * - R63
     - The spare flops add clock sinks and may move the lanes' trees, which cuts the distributor-to-
       lane hold margin.
     - major
     - Flat timing at the fast corner times every distributor-to-lane path in both modes on the
       release layouts.
     - ``make flat-timing`` (*Run 029*, *Run 031*)
   * - R64
     - The grid places groups without regard to critical logic, beside the insert loop and the entry
       compares.
     - major
     - No keep-out was added. The insert loop's and the entry compares' worst paths are read by
       class in flat timing of the layouts with spares, against release 1.2's.
     - flat timing's path classes (*Run 029*)
   * - R65
     - The reach counted only the drivers' load and left out the wires' own resistance.
     - minor
     - The reach now counts both wires of the detour with their resistance: 40.8 um at 900 MHz and
       37.2 um at 1 GHz, which adds a column of groups to the 1 GHz lane and a row to the
       distributor and the top at both grades.
     - *As-of join probe engine specification*, section Reach and spacing; the spares stage's gate
   * - R66
     - The ECO's register takes the reset from a leaf of the lane's reset tree with no hold cell,
       and the ECO revision's hold and reset bound had no floor.
     - major
     - The ECO revision's hold and flat timing, reset bound included, are held to the floors of run
       025 in the release table.
     - the ECO lanes' sign-off and ``make flat-timing`` of the ECO revision (*Run 030*, *Run 031*)
   * - R67
     - The specification gave no mechanism for holding the other wires, no failure path and no
       comparison of clock and grid wiring.
     - major
     - The specification now gives the held routing, the byte comparison with the base DEF, the
       wiring check and the stop on a net that cannot be routed clean. One such stop led to the
       spares' placement padding.
     - *As-of join probe engine specification*, section Exclusive compare; *Run 029*
   * - R68
     - The ECO count had no estimate and no negative tests, and missed a net rerouted with unchanged
       connections.
     - minor
     - The count compares each net's connections, counts new and emptied nets, and the wiring check
       reports every net whose wiring changed. The negative tests are recorded.
     - ``make eco-checks`` (*Run 030*)
   * - R69
     - Which masks the revisions share was not stated.
     - minor
     - The layer comparison lists the layers that differ and fails on any layer outside the ten
       ECO masks V1 to M6, and the integration notes name the shared masks.
     - ``checks/eco_layers.py`` (*Run 030*, *Run 039*); *Integration notes*
   * - R70
     - Antenna repair and floating inputs were not covered for a change that adds no cell.
     - minor
     - Antennas on the changed nets are mended by metal bridges only and checked after the splice. A
       floating input fails the sign-off command's structure check.
     - ``eco/splice_routes.tcl``; the ECO lane's sign-off
   * - R71
     - Spare flops are unprotected until the tree is built, and a count by kind misses a flop on a
       gated leaf or outside a chain.
     - minor
     - The count by kind runs at the spares stage and at the finish. The scan chain check and the
       scan shift simulation see every flop in its chain. A check that each spare flop's clock is
       ungated was not added and stays open.
     - ``checks/scan_chains.tcl``, the scan shift (*Run 031*)
   * - R72
     - The top's group has no hold cell and no ``ring_clk`` flop.
     - minor
     - Not changed: with the reach counted with wire resistance the top has 14 groups at 1 GHz, and a
       sixth cell a group took its spares to 1.03% of its cells, so the buffer was taken out of the
       group instead. A change in the ring controller's domain needs a base-layer change.
     - *As-of join probe engine specification*, section Kinds and groups
   * - R73
     - Whether the 1 GHz caps include spares was not said.
     - minor
     - The caps count every placed cell, spares included, and ``make cell-counts`` checks them.
     - ``make cell-counts`` (*Run 029*)
   * - R74
     - The partition group's kinds were not derived from named late changes.
     - minor
     - The specification now names the likely changes that the group serves.
     - *As-of join probe engine specification*, section Kinds and groups
   * - R75
     - The compare group's buffer and inverter serve two clusters of pins, and the reach rule was
       not applied to them.
     - minor
     - Not changed: the group follows release 1.2's ECO, which met timing with the same cells at the
       same places. The ECO lane's sign-off times the compare pins.
     - the ECO lanes' sign-off (*Run 030*)
   * - R76
     - Equivalence and CI were not shown to accept spares, and the ECO register carries a spare's
       name.
     - minor
     - The sign-off command's equivalence passes on the lanes with spares and on the ECO lanes
       against the patched RTL with the register under the spare's name, and CI's equivalence runs
       on the placed lane with spares.
     - *Run 026*; CI
   * - R77
     - Text outside the changed paragraphs still described the all-layer ECO.
     - minor
     - Sizes and margins, the Exclusive compare section and the 1 GHz targets now describe the
       metal-only revision.
     - *As-of join probe engine specification*
   * - R78
     - The four-way lane's first synthesis misses the clock by 20 ps on the forwarding of a
       same-cycle insert's run-memory write data into a probe's entry compares, the path that the
       requirements name next after the insert loop. The floorplan at four ways is designed for the
       insert loop only, the run memory spreads over columns 2 to 9 (about 103 um), and the
       specification keeps the lane the released RTL with ``WAYS`` at 4 while ruling out a stage. That
       leaves placement as the only cure it allows.
     - major
     - Allow a restructuring of this path for four ways in a commit of its own, for example a copy of
       the forwarded entry's register beside each pair of entry columns, built only when ``WAYS`` is 4
       so that the three-way netlists do not change, with results the same cycle for cycle. The lane's
       placement judges it from the path and the congestion map.
       After the first full pass: no restructuring was needed. The lane met timing by 44.8 ps at
       placement and signs off at +26.6 ps (run 036), so the RTL stays as released.
     - *Run 036* (four-way lane), the derivative's bench on RTL and netlists
   * - R79
     - A four-way lane's register files take 22.8 mW instead of 20.4 mW and its synthesized cells grow
       by 28% (21,627 against 16,824), so the lane draws about 7.9 x 1.285 + 22.8 = 33.0 mW at
       900 MHz. The three-way lane at 1 GHz draws at most 9.7 + 22.7 = 32.4 mW, and its top read 0.97%
       of the 1% share, nearly all of it between the lanes' M6 pins and the M7 pair over their middle.
       Scaled with the lanes' current, the four-way top comes to about 1.0% (estimate), and the
       specification keeps the shares without a remedy.
     - major
     - Widen the M7 pair over the lanes' middle from the first layout of the derivative's top, which is
       the remedy that section Clock and power plan names, and give the estimate in section Power,
       budgets and spares.
       After the first full pass: the M7 pairs are centred on the lanes' middle by query and not
       widened, and the four-way top reads 0.86% (run 038).
     - *Run 038* (static IR drop of the four-way top)
   * - R80
     - The distributor's share of 68% of its vertical tracks counts the 580 wires estimated before
       layout over its die width. The routed distributor has about 640 nets across its middle, and the
       four-way distributor's core (16.416 um) gives about 798 M3 and M5 tracks, so the crossing needs
       80% of them. With 15% held back, about 5% is left for local wiring and the M5 straps. At 19.5 um
       the 1 GHz distributor already overflowed by 158 tracks with 15% held back.
     - minor
     - The share is given from the measured crossing over the core's width, and the distributor's
       layout starts from the 5% hold-back of the 1 GHz grade. The congestion map at global route
       still decides it.
       After the first full pass: 5% is kept, with no gcell over capacity, and 86% to 96% of M3's
       raw tracks used across the column's middle (run 037).
     - *Run 037* (four-way distributor)
   * - R81
     - Section Clocks, modes and targets limits cells to twice each level's estimate, and the lane is
       planned at 20,000 cells, which gives 40,000. Section Cell estimates sets 52,000 for the four-way
       lane from its own estimate of 26,000, which relaxes a target. The four-way lane, at about
       28,000 placed cells, meets 40,000.
     - minor
     - The lane keeps the limit of twice its planned 20,000 cells, or the locked limits' figure where
       that differs, and the derived 52,000 is dropped.
       Not changed here: the cell limit stands in the locked limits. The four-way lane places
       28,484 cells, which meets 40,000 as well (run 036).
     - *Run 036* (cell counts and sign-off of the four-way lane)
   * - R82
     - The four-way lane is checked against about 26,000 placed cells, a step taken from run 003's
       trial placements, which had no clock tree and no hold repair. The built three-way lane placed
       1.284 cells for each synthesized cell (21,549 from 16,780), which makes the four-way lane's
       21,627 synthesized cells about 27,800 placed, 28,000 with its 192 spares, and the engine about
       142,000.
     - minor
     - The estimate is taken from the first synthesis (about 28,000 a lane and 142,000 for the
       engine), and run 003's step is kept only as the older figure.
       Done: the specification gives the built count, 28,484 a lane and 145,151 for the engine
       (runs 036 to 038).
     - *Run 036* and *Run 038* (cell counts)
   * - R83
     - Section Budget and protection holds every level's cells other than spares within 1% of release
       1.2's, and the derivative's section leaves that rule in force. The four-way lane is about 29%
       above the three-way lane (27,800 against 21,549 placed cells), and the distributor and the top
       are laid out again in new outlines, so the cell count fails the derivative by design.
     - minor
     - The derivative gets a rule of its own. The four-way lane is compared with its estimate, the
       distributor and the top are reported against the 900 MHz grade's counts, and the spares stay
       at most 1% of every level's cells.
       Done: ``make cell-counts`` shows the four-way lane against the plan's estimate and holds
       the distributor and the top to the 900 MHz grade's counts. The distributor misses that by
       3.3%, listed in ``signoff/pending``.
     - *Run 036* to *Run 038* (cell counts)
   * - R84
     - The outline is frozen at 167.238 x 74.52 um for the lane and 17.496 x 307.8 um for the
       distributor, but the flow still derives the partitions' widths from the measured cell area.
       Another synthesis therefore moves them by a site or two, and nothing fails until the die-area
       goals join the locked limits. One point of utilization allows about 2 um of lane width (1.85% of
       8,117 um2 over 73.44 um).
     - minor
     - The derivative's settings name the frozen die widths, as the 1 GHz grade's do, so that a change
       of the synthesized area shows only as a change of utilization.
       Done for the lane, whose settings name 167.238 um. The distributor's width still follows
       its area.
     - CI's floorplan check of the derivative (utilization within one point). The die area is open
       until its goals join the locked limits.
   * - R85
     - At three ways the loop zone lay on the lane's west edge, where the 255 data inputs enter. At four
       ways the mirrored column 0 stands 2 um inside that edge and covers 67.2 um of the 73.44 um core,
       so the inputs cross it on M6 or through the 6.24 um gap, and their input registers and hold
       cells (566 on the data inputs at three ways) land in the loop zone. They take about 93 + 33 =
       126 um2. The zone's 27 um (1,983 um2) was sized from the loop's 2,560 flops alone, which take
       933 um2 as SDFHx1.
     - minor
     - The west zone is widened to hold the input registers and their hold cells, about 3.2 um at 54%,
       taken from the nine 5.12 um channels. Otherwise they must be added to the zone's count.
       Not changed: the lane routed clean and signs off with the insert loop at +114 ps at
       placement (run 036).
     - *Run 036* (cell density and the input paths at placement)
   * - R86
     - Columns 0, 1 and 2 are full height (67.2 um of macros in a 73.44 um core), so every wire from
       the loop zone to the probe copy and the run memory crosses columns 1 and 2 on M6 over the
       macros or in a 6.24 um band of rows. These are the 384-bit row written to the probe copy, the
       keys and boundaries of the two forwarded inserts (2 x 96), the 121-bit probe bus and the
       run-memory write (about 71), some 770 wires against about 1,050 M6 tracks less the straps and
       130 M4 tracks in the band. At three ways a column of three directory macros left a 14.4 um
       band.
     - minor
     - Insert copy 8 moves to the free south end of column 10. Its 16 bits are write data and
       tolerate the distance, and column 2 then keeps the 23 um band of columns 3 to 9. The crossing
       is judged at placement from the congestion map.
       Done after the first layout did not route with macro 8 in column 2 (run 036).
     - *Run 036* (congestion map at placement)
   * - R87
     - The relaxed orientation rule lets any of the nine insert-copy macros be placed MY or R180. If
       a macro of column 1 is turned by mistake, its pins face the back of column 2 across a 5.12 um
       channel, and a check that the faced gap is no wider than the zone's 27 um passes it.
     - minor
     - The derivative's settings name the mirrored macros (insert copy 0 to 3). The check requires
       exactly those in MY or R180 and every other macro in R0 or MX, and holds the gap they face
       to the zone's width within a site.
       Done in part: the settings name insert copies 0 to 3, and only those may turn, so a
       column 1 macro turned by mistake fails the orientation rule. The check does not require
       copies 0 to 3 to be turned. With the group left out it fails on them (run 036).
     - CI's floorplan check of the derivative
   * - R88
     - Every reader of the RTL must define ``ASOF_WAYS=4``. The bench's constant way count makes a
       simulation of a three-way build fail, but a check with no way count of its own, such as the
       four-state reset simulation or the clock-domain crossing check on RTL, elaborates three ways
       without the macro and passes. The six order bits and the 128-entry head array then go
       unchecked.
     - minor
     - The define comes from the one make variable for every reader of the RTL, and the derivative's
       four-state simulation fails unless the lane elaborates 26 register-file macros.
       Done: the define comes from ``DERIVATIVE=4way`` for synthesis, the equivalence reference
       and the simulator. The final equivalence compares 26 register files, and fails against a
       three-way netlist (run 036).
     - The derivative's sign-off function checks, the four-state reset simulation of *Run 038*
   * - R89
     - The rewritten replacement case reaches all 24 orders of four ways, but reaching an order does
       not replace from it, and the case does not say how close its inserts come. A victim decode with
       one wrong term, or an order update that lands a cycle late, passes unless a new key arrives in
       that order with the reordering insert one or two cycles ahead, where the set's keys come from
       the loop's bypass registers.
     - minor
     - From each of the 24 orders a new key is inserted, with the insert that set the order 1, 2 and
       at least 3 cycles ahead, and the victim and a probe of the replaced series are checked each
       time.
       Open: the bench reaches all 24 orders and replaces from a full set, but not from every
       order with the insert 1, 2 and 3 cycles ahead.
     - The derivative's bench, ``+test=directed``
   * - R90
     - The derivative's exclusive-compare revision is made in metal, so its spare group must already
       stand in the four-way base layout. The group and the buffer at the middle of the compare pins
       were sized from the three-way netlist (12 pins in release 1.3). The derivative's section gives
       neither the four-way pin count nor their middle, which moves with the run memory. If the block
       choice compares each way's boundaries beside the key compares, the fourth way adds two pins.
     - minor
     - The compare pins and their middle are counted in the four-way synthesized netlist before the
       lane's spares are placed, and the group's buffer is sized for that load.
     - Open, because the derivative's exclusive-compare revision is not built yet. *Run 036* only
       places the group.
   * - R91
     - ``clk`` enters at x 85 to 95 um, where the wires to the distributor's clock pin and to the
       lanes' buffer balanced at three ways. At four ways the lanes' buffer, at the middle of the east
       column, moves about 15 um east and 17 um south while the distributor's pin moves 1 um west, so
       the lanes' branch is about 32 um longer. The distributor's own tree spans a column 34.6 um
       taller, yet the top's tree offsets (180 ps at SS, 140 ps at FF) and the 90 ps window between
       the lanes' and the distributor's pins are kept from three ways. ``rst_n`` enters at x 22 to
       27.5 um to sit above the west channel, which now spans x 19.5 to 26.0 um.
     - minor
     - The pins stay as in the 900 MHz grade and the top's tree balances the longer branch. The
       register tree's offsets are derived from the four-way distributor's views before the top's
       tree is built, and the distributor's reset drivers are placed by query at the north end of the
       channel.
       After the first full pass: the ``clk`` span, the reset cones and the spine source are
       derived from the four-way outline, and flat timing passes except the lanes'
       ``cfg_tolerance`` minimum (run 038).
     - *Run 038* (flat timing at both corners in both modes, with the reset bound)
   * - R92
     - The 3:2 condition puts the four-way lane at 72.3 um, between the 69.12 and 77.76 um pitches.
       Rounded down as rule 4 says, the lane is 189.4 x 65.88 um, the north strip grows to 69.93 um
       and the top is 233.82 x 350.73 um (82,008 um2). Rounded up, the outline leaves 11.47 um of
       width over, and shared by the two channels it would make them 12.21 um, over the 12 um limit.
     - major
     - The derivative rounds the lane up to 74.52 um (pitch 77.76 um), the one exception to rule 4,
       for a top of 221.04 x 331.56 um (73,288 um2, 11% smaller). The channels stay at 6.48 um and the
       east column takes the 11.47 um (*As-of join probe engine specification*, section Sizes at four
       ways).
     - CI's floorplan check of the derivative, *Run 038* (four-way top)
   * - R93
     - The insert loop reads nine insert-copy macros, but at 74.52 um a column holds four, so two
       columns facing the loop hold only eight. The 14 um zone of three ways is too narrow for the
       loop's flops at four ways (about 2,560).
     - major
     - Column 0 is mirrored (MY or R180) and faces column 1 across the zone. The two hold macros 0 to
       7, which carry every key bit, and macro 8 (bits 368 to 383, write data only) stands behind in
       column 2. The zone is 27 um wide (section Lane floorplan at four ways).
     - *Run 036* (four-way lane), CI's floorplan check of the derivative
   * - R94
     - ``asof_engine`` had no ways parameter, so its lanes elaborated at three ways, and the sign-off
       elaborates each level's top with default parameters while the bench may not override them.
       The locked replacement case was written for three ways. At four ways its fourth key takes a
       free way, so its expected misses become hits, and its insertion orders reach 8 of the 24 orders
       of four ways.
     - major
     - The RTL reads the ways per set from the macro ``ASOF_WAYS``, which is set when the RTL is read
       and reaches the lane both alone and inside the engine. The derivative's bench is the locked
       bench patched for four ways, with five series into one set and all 24 insertion orders
       (section Build and bench).
     - The derivative's bench (``+test=directed``) and its sign-off function checks
   * - R95
     - The top's M7 strap pairs stand at the released offsets, x 105.783 um over the lanes and
       11.742 um over the distributor. At the four-way outline the middles lie near x 109.6 and
       10.7 um, so the lanes' pair would stand about 3.8 um off its middle, and 5 um of M6 to the
       nearest strap has cost 8.6% of a supply.
     - major
     - The pairs are centred on the middles that a query of the placed partitions returns (section Top
       grid and distributor).
     - *Run 038* (static IR drop of the four-way top)
   * - R96
     - The derivative's die-area goals are not among the locked limits yet, so sign-off does not hold
       the frozen outline.
     - minor
     - The goals join the locked limits after the first full pass. Until then the utilization check
       holds the lane and the distributor to 54% and 52% within one point.
     - CI's floorplan check of the derivative. The die area is open until the goals join the locked
       limits.

Checked and found to hold
=========================

The review also worked through several parts of the plan that turned out to be sound. Walking the
pipeline table edge by edge against the visibility rule showed that each read of a
structure either sees an insert's write or takes it from forwarding, given the macros'
one-cycle synchronous read. A way that is replaced while probes of its old key are in
flight gives each of those probes a consistent answer, old or ``NO_SERIES``, by its grant
cycle. Per-port order survives the result crossbar, since latency from the grant is
constant, and a port's skid buffer refills without losing order after it loses arbitration.
The latency is 10 cycles against the 13 allowed. For the plan's two-way first cut, about
510 bus wires cross the distributor's middle against roughly 1,100 M3 and M5 tracks, 1,232
west pins fit on about 226 um of edge at half the available places, the outline is 3:2,
and the IR-drop shares of 2% and 1% add up to the 3% limit. The specification, section
Sizes and margins, repeats the pin and wire checks for the resized floorplan. The insert
loop was estimated at 800 to 1,060 ps of the 1,111 ps cycle at the slow corner, which is
within budget but leaves it as the first timing risk.

For the four-way derivative, the six order bits were worked through allocation after a flush,
hits that reorder a partly filled set, and replacement. They always hold one of the 24 orders,
the cleared state included. Macros 0 to 7 hold every key bit and macro 8 only the upper half of
way 3's boundary and the padding, and the run memory's second bank fills all 128 of its rows
with ways 2 and 3. The macro area (4,085.8 um2), the register-file power (22.8 mW a lane), the
outline's arithmetic, the lane's column widths (166.2 um against a 166.158 um core) and the spare
counts (192, 144 and 70) all recompute as the specification gives them.
