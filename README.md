# As-of join probe engine

The engine answers as-of probes for a time-series database accelerator. Four probe ports and
four insert ports take 64-bit keys and timestamps, and for each probe the engine returns the row
ID of the latest insert of that key at or before the probe's timestamp, with the distance between
them and a status against a programmable tolerance, a constant 10 cycles after the probe was
accepted. It is built in ASAP7 at the slow corner (SS, 0.63 V, 100 C) in two speed grades,
900 MHz and 1 GHz, from the same RTL, as three levels: a distributor (`asof_dist`), a lane
placed four times (`asof_lane`, three ways per set, 22 register-file macros each) and the top
(`asof_engine`). Each grade ships in two revisions, the base revision and the exclusive-compare
revision, a metal-only ECO that shares every mask up to M1 and above M6 with the base. The design
is explained in the [As-of join probe engine specification](doc/spec.rst), the ports and
registers are given in [Interface](doc/interface.rst), and what chip integration needs is in the
[Integration notes](doc/integration.rst). A four-way derivative, the same engine with four ways per
set, is in its first full pass (see [Four-way derivative](#four-way-derivative)).

![The 900 MHz engine routed: distributor column, four lanes, east column and north strip](runs/images/asof_engine_routed.png)

The picture is the 900 MHz engine as routed in release 1.1 (run 020). Later releases kept its
floorplan and outline and added spare cells inside it.

## Releases

Release 1.3.1 (commit a2ca17f, run 033) is the released design. Every release rebuilds from its
commit with `make signoff SIGNOFF_FLAGS=--release` in a clean clone and an empty build folder.
What each one changed, its figures and how to rebuild it are given in [Releases](doc/releases.rst).

| release | commit | release run | change |
|---|---|---|---|
| 1.3.1 | a2ca17f | run 033 | 900 MHz exclusive-compare revision routed with the clock's spacing on M4 to M6 |
| 1.3 | b48dd30 | run 031 | spare cells at every level, the exclusive compare made metal-only |
| 1.2 | cd4d1b0 | run 025 | the 1 GHz grade added |
| 1.1 | 32d3044 | run 020 | area recovered on the frozen RTL |
| 1.0 | 1e56451 | run 014 | first release, 900 MHz |

## Targets and measured results

The figures are release 1.3.1's (commit a2ca17f) and the base revision's unless a row says ECO.
The base layouts of both grades and the 1 GHz exclusive-compare revision are release 1.3's
(commit b48dd30) byte for byte, so their figures name run 031, which first recorded them, and
the release run of release 1.3.1 (run 033) gave them again. The sign-off figures are those of
the sign-off command's runs recorded in `runs/signoff.csv`, which the release run's record check
compares within 2%. The flat timing, reset bound, cell, Vt and hand-off figures come from the
release run's own steps. Every run is listed in [Runs](runs/runs.rst).

### 1 GHz grade

| target | specification | measured | from |
|---|---|---|---|
| sign-off | SIGNOFF PASS for the five configurations | SIGNOFF PASS for all five, with the release bars | runs 031, 033 |
| setup at SS, 1.000 ns, 30 ps uncertainty, 5% OCV | no negative slack; margins at or above release 1.2's or +5 ps | lane +12.3 ps, distributor +18.3 ps, top +34.9 ps against the partition views; flat +4.4 ps (inside the lanes) | runs 029, 031 |
| hold, every corner | no negative slack | lane +8.8 ps, distributor +9.3 ps, top +10.8 ps; flat +10.0 ps | runs 029, 031 |
| ECO revision | SIGNOFF PASS, flat timing | lane setup +12.1 ps and hold +8.7 ps (release 1.2: +3.6 ps); top setup +34.9 ps and hold +7.8 ps (release 1.2: +8.3 ps); flat setup +4.2 ps, hold +10.0 ps, reset bound +38.8 ps | runs 030, 031 |
| reset assertion bound | one core cycle from `rst_n` | +38.8 ps flat at SS (release 1.2: +73.3 ps); a 53 ps delay cell on the top's `rst_n` ahead of the synchronizer costs it about 57 ps against run 029 | run 031 |
| minimum-delay budgets | by the rule of the specification | `cfg_tolerance` 30 ps, lanes' `rst_n` 45 ps, distributor's `rst_n` 30 ps, checked by flat timing in every release run | runs 024, 031 |
| engine port budgets | 450 ps west, 401 ps east, 2.25 ns ring, 30% in shift | held by sign-off's port check | run 031 |
| latency, throughput | 10 cycles, at least 7,920 of 8,000 | 10 cycles, 8,000, the bench at 1.0 ns | run 031 |
| placed cells | lane 22,600, distributor 22,400, top 9,400, engine 122,200 at most, spares included | 21,751, 21,564 and 8,122, 116,690 in the engine; of them spares and their ties 192, 144 and 70; hold cells 1,178, 2,890 and 151; clock cells 701, 257, 120; tie cells 171, 0, 9 | run 031, `make cell-counts` |
| spare cells | at most 1% of each level's cells | 0.88%, 0.67%, 0.86% | run 031, `make cell-counts` |
| SLVT share | at most 28%, spent where needed | lane 16.1%, distributor 9.6%, top 2.4% | run 031 |
| standard-cell energy per cycle at TT | at most 10% over the 900 MHz grade | lane 9.04 pJ (-0.2% against 9.06 at 900 MHz), distributor 12.22 pJ (-1.6%), top 2.56 pJ (+2.8%) | run 031 |
| static IR drop, each rail | 2% a partition, 1% the top | lane 0.98%, distributor 0.89%, top 0.97%, with the register files at 1.667 and 0.667 mW (estimates) | run 031 |
| outline, macros, pins, layers, utilization | as the 900 MHz grade and release 1.2 | unchanged, held by `checks/floorplan.tcl` and `checks/utilization.tcl` | run 031 |
| ECO size | at most 200 cells on changed nets a lane | 80 cells on 28 nets; none added, removed, resized or moved; 27 nets rerouted | runs 030, 031 |
| synchronizer MTBF | none set; estimates at both grades | request synchronizer 1.5e4 years an engine at 1 GHz (3.2e6 at 900 MHz), 3.8e3 years for a chip of four engines; 19 years an engine with tau 20% higher (estimates, release 1.2's layouts) | `python3 runs/mtbf.py` |

### 900 MHz grade

| target | specification | measured | from |
|---|---|---|---|
| setup at SS, extracted, 30 ps uncertainty, 5% OCV | 1.111 ns (900 MHz); margins at or above release 1.2's or +5 ps | lane +38.0 ps, distributor +22.2 ps, top +50.0 ps against the partition views; flat timing of the whole hierarchy +16.1 ps (inside the distributor), ECO revision +16.1 ps; ECO lane +38.1 ps | runs 029, 031, 032 |
| reset assertion bound | one core cycle from `rst_n` | +61.6 ps flat at SS, +61.6 ps in the ECO revision (release 1.2: +18.35 ps, ECO +14.3 ps) | runs 028, 031 |
| hold, every corner | no negative slack; margins at or above release 1.2's or +5 ps | lane +9.8 ps, distributor +6.2 ps, top +9.1 ps (ECO lane +9.4 ps, ECO top +9.0 ps); flat +10.3 ps at FF (ECO +10.3 ps) | runs 029 to 033 |
| minimum-delay budgets | by the rule of the specification | `cfg_tolerance` into a lane 30 ps, lanes' `rst_n` 30 ps, distributor's `rst_n` 30 ps | runs 019, 028 |
| insert loop | one cycle, no added stage | closed; +65 ps at placement | run 004 |
| latency | constant, at most 13 cycles | 10 cycles | bench, run 031 |
| throughput | at least 7,920 of 8,000 operations per 1,000 cycles | 8,000 | bench, run 031 |
| cells | planned: lane 20,000, distributor 22,000, top 10,000 of its own; 112,000 placed | synthesized: lane 16,802, distributor 14,714, top 5,279; placed: 21,809, 21,465 and 8,368 (spares and ties 156, 126 and 60), 117,069 in the engine; hold cells 1,441, 2,805 and 372; reasons in the specification, section Sizes and margins | run 031, `make cell-counts` |
| spare cells | at most 1% of each level's cells | 0.72%, 0.59%, 0.72% | run 031, `make cell-counts` |
| ways per set | 2 planned, 2 to 4 accepted | 3, the count nearest 20,000 lane cells at trial placement; 88 macros | run 003 |
| outline at RTL freeze | lane 10,250 um2, distributor 5,342 um2, top 59,983 um2 at most | 10,249.2, 5,341.3 and 59,982.6 um2 (top 199.96 x 299.97 um, 3:2) | run 031 |
| starting utilization | lane 54%, distributor 52% | 54.0%, 51.9% | runs 004, 006, `checks/utilization.tcl` |
| channels | plain, at most 12 um | 6.48 um east to west, 3.24 um between lanes | run 004 |
| SLVT share | at most 28% at every level | lane 11.7%, distributor 12.6%, top 1.3% of the final cells | run 031, `checks/vt_share.tcl` |
| layers | partitions M1-M6, top M1-M7 | held by `checks/floorplan.tcl` and sign-off's routing check | run 031 |
| static IR drop | 3% per rail: 2% a partition, 1% the top | lane 0.68%, distributor 0.92%, top 0.87%, at the power with the assumed register-file figure added (estimates) | run 031 |
| clock insertion at SS, port register skew at the worst corner | port register skew at most 55.6 ps (5% of the period) | held by sign-off's clock check in run 031; the figures given before (lane 235 ps and 17.3 ps, distributor 243 ps and 14.2 ps, top 291 ps and 6.4 ps) are release 1.1's and were not measured again | runs 020, 031 |
| power, workload at TT | none set | 566.0 mW an engine (release 1.2: 565.1): standard cells 46.0 mW, register files 438.4 mW from the kit's stand-in Liberty and 81.6 mW assumed by the specification, both estimates; a lane 138.1 mW (8.2, 109.6 and 20.4 mW), the distributor 11.2 mW, the top's own cells 2.2 mW; split in the integration notes, section Power | run 031 |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | as in release 1.0, whose RTL and bench are unchanged: lines and branches lane 100% and 96.8%, distributor 100% and 100%, engine 99.2% and 97.2%; mutants engine 30/30 and 18/20, lane 29/30 and 18/20, distributor 29/30 and 20/20; ECO lane 30/30 and 18/20 | runs 020, 031 |
| sign-off | SIGNOFF PASS at every level, base and ECO | SIGNOFF PASS for all five configurations with the release bars | runs 031, 033 |
| ECO size | at most 200 cells on changed nets a lane | 82 cells on 29 nets; none added, removed, resized or moved; 28 nets rerouted | runs 030 to 032 |

## Four-way derivative

The derivative is the engine at four ways per set, 128 series a lane and 512 an engine, at
900 MHz, with the ports, function, latency and throughput of the 900 MHz grade. Only the lane's
RTL changes, by the macro `ASOF_WAYS=4` given when the RTL is read, and each lane holds 26
register-file macros. Its sizes, floorplan, memories and bench are given in the specification,
section Four-way derivative, and what a host sees differently in *Interface*, section Four-way
derivative. Every make target builds it with `DERIVATIVE=4way`, in `build/4way`. Its sign-off
configurations are `asof_lane_4way`, `asof_dist_4way` and `asof_engine_4way`.

The first full pass (runs 036 to 038, figures from commit 68848a4, whose `runs/signoff.csv` holds
the three sign-off records) took every level to GDS and to SIGNOFF PASS:

| level | outline (um) | sign-off | setup / hold (ps) | placed cells | run |
|---|---|---|---|---|---|
| lane | 167.238 x 74.52 | SIGNOFF PASS | +26.6 / +9.2 | 28,484 (plan 26,000), 1,616 hold | 036 |
| distributor | 17.496 x 307.8 | SIGNOFF PASS | +11.7 / +8.6 | 22,046 without spares, 3,264 hold | 037 |
| top | 221.022 x 331.56 (3:2) | SIGNOFF PASS | +38.4 / +8.4 against the views | 8,955 own without spares, 1,099 hold | 038 |
| engine, flat | | | +7.0 at SS (in the distributor) / +10.0 at FF; reset bound +103.6 | | 038 |

The engine places 145,151 cells, spares included. The bench at four ways passes on RTL and
netlists (latency 10 cycles, 8,000 of 8,000 operations per 1,000 cycles, five series into one set
and all 24 insertion orders), with coverage and mutants equal to the released figures. The scan
shift passes through every chain of each level, the four-state reset simulation passes on RTL and
synthesized netlists, and each level's final netlist is proved equal to the RTL at four ways
(`make equivalence-final`). CI runs the derivative's function checks, its early sign-off at every
level and the floorplan, utilization and scan-chain checks of its placed lane.

Open for the derivative, each in `signoff/pending` where a script measures it:
- The lanes' `cfg_tolerance` minimum-delay budget of 30 ps is missed at FF in flat timing: the
  earliest change comes 0.1 ps after lane 0's mean clock arrival, since the four-way lanes'
  trees end later (run 038). By the budget rule the lanes' minimum would be 0, a change of the
  lane's constraints and layout.
- The distributor places 22,046 cells other than spares, 3.3% over release 1.2's count against
  1%, with 3,264 hold cells on the taller column's west inputs (run 037).
- The top's part of the reset bound to the distributor's pin moved by some 12 ps between layouts
  (389.5 to 401.9 ps against its 410 ps budget), and the distributor's lane outputs by some
  40 ps at global route from one layout to the next (runs 037, 038).
- The die-area goals of the three levels are not yet in the locked limits, and the exclusive-
  compare revision, the hand-off views and the release of the derivative are not built yet.
  Design review rows R78 to R91 give what the derivative's first pass covers and what stays
  open.

## Status

Release 1.3.1 (commit a2ca17f, run 033) is the released design, and the figures of the two
grades in this README come from the recorded sign-off runs and the release runs of commits
b48dd30 and a2ca17f, as each row names. All ten released configurations gave SIGNOFF PASS with
the release bars. Since then the engine top of both grades has been built again without the hold
padding of its last repair (run 035, below), and those tops are not yet signed off again, so the
signed-off layouts are still release 1.3.1's. `signoff/pending` holds only the derivative's
misses. A check that the sign-off command itself could not serve would stay open there, in a
row whose reason starts with `tool:`, and be listed below; there is none.

Closed:
- RTL of all three levels (three ways per set), frozen at commit 773c5ee, with the reference
  model and the self-checking testbench, the two Murphi models (`make model`), constraints by
  mode and grade, the scan shift and four-state reset simulations (`make scan-sim`,
  `make reset-sim`) and flat timing with the partitions' minimum-delay budgets and the path
  classes (`make flat-timing`).
- The layout flow from synthesis to GDS and partition views, with its own checks and spare cells
  at every level, for both grades (`make layout`, `make views`, `make checks`,
  `make cell-counts`, `make hold-sources`, `make vt-slack`).
- Sign-off of the base revision and of the metal-only exclusive-compare ECO (`make eco`,
  `make eco-checks`) at every level of both grades. Each configuration is recorded in
  `runs/signoff.csv`, and all ten passed again with the release bars in the release run.
- The hand-off views of both grades (`make handoff`), and the
  [Integration notes](doc/integration.rst), whose tables of clock arrival and of the timing
  model are generated and checked against the build, and which give the masks that the two
  revisions share.
- The shared masks are held by `make eco-checks`: its layer check fails on any layer other
  than V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6, M1 and V6 upward included, and its eight
  cases (`make eco-layers-cases`, a CI step) pass, and fail on the looser check that it
  replaced. At both grades, on layouts built from commit 0e7b760, the lane and engine revisions
  differ on the ten masks only (run 039, commit beef63d).
- The documents give the reset assertion bound of each output group at each grade, one
  `ring_rst_n` for the four engines of a ring, the order of responses from several engines, the
  ADDRESS_ERROR answers by where they are given, and the rules for a sender before transfer,
  the stall count, the counters' event edges, the close of the ring handshake, a READ
  request's data field and repeating a flush or an unchanged base write after a time-out.
- The 900 MHz exclusive-compare top's hold, +9.0 ps against its floor of +5 ps (release 1.3:
  +3.5 ps), since the held route keeps the ECO's changed nets at the clock's spacing on M4 to M6
  at that grade (run 032).
- The layout scripts keep to OpenROAD's commands. The router's own commands, options, calls on
  timing and database objects and the reading of its overflow message go through the procs of
  its file in `tools/`, and the CI step `openroad-calls` looks up every command, option,
  property and object method of `flow/`, `checks/`, `eco/` and `constraints/` in OpenROAD, with
  none missing. Every level of both grades and both revisions, built again after the move,
  equals release 1.3.1's GDS byte for byte, and so do both grades' hand-off files (run 034). The
  check found six calls on timing and database objects where seven had been counted before.
- The cause of the 1 GHz reset bound's fall (+38.8 ps in release 1.3.1): the top's hold repair
  on extracted wires put one delay cell ahead of the core reset synchronizer for the removal of
  its second flop, which sits at the port and needs it at both grades, and padded the path with
  a second. The top's repair now runs without that padding, and flat timing at SS reads +78.6 ps
  at 1 GHz and +98.4 ps at 900 MHz (run 035).
- CI, which passed 26 of 26 steps on a clean clone of commit 3cebce3 with an empty HOME, in 17
  minutes.
- The 900 MHz lane and distributor, built from commit 54cfade with the flow as it now stands
  (the router's procs, the top's repair setting, the floorplan and power-grid options of the
  derivative), equal release 1.3.1's GDS byte for byte.

Not run in the release run: DRC beyond the sign-off command's windows, and the scan shift and
equivalence of the hand-off files themselves (run 033).

Open:
- The engine tops of both grades built without the hold padding (run 035) change both tops and
  the GDS of both exclusive-compare tops. Only flat timing and the sign-off command's timing
  groups were run on them; DRC, LVS, IR drop, equivalence, the scan shift and reset simulation,
  the hand-off views and the integration tables were not. The next release run signs them off
  under the margin floors of release 1.3.1. At 1 GHz the synchronizer's second flop keeps only
  4.3 ps of port-skew margin at SS.
- The distributor's port budgets count from one of some 60 registers within 0.1 ps of the mean,
  so a layout can still move about 10 ps either way on its lane outputs. Its last repair aims
  10 ps past the budgets and the finishing stage stops on a miss (runs 027, 031).
- One hold cell is still on the 900 MHz lane's `rst_n` tree (four in release 1.2), with 53.7 ps
  of hold on its path, so that target is missed (run 028). Nothing gates the count.
- Rows R60, R62, R64, R71, R72 and R75 of the [Design review](doc/design_review.rst) are
  answered in part or left as stated there. There is no repair-only limit on the top's part of
  the reset at the partitions' pins, no keep-out for spares near the insert loop, no check that
  each spare flop's clock is ungated and no hold cell or `ring_clk` flop in the top's group, and
  the compare group is kept as release 1.2's ECO placed it.
- The top's own sign-off cannot hold its part of the reset bound at the partitions' pins, since
  a view's setup arc there holds the partition's own path. Flat timing holds it in every
  `make signoff` (design review R35).
- The 1 GHz grade's margins are thin in places: flat setup +4.4 ps inside the lanes (+4.2 ps in
  the ECO revision) and lane hold +8.8 ps.
- The top's static IR drop at 1 GHz is 0.97% against its 1% share, with the grid unchanged. The
  remedy, a wider M7 pair over the lanes' middle, was not tried.
- The synchronizers' MTBF has no required value in the specification. At 1 GHz with the
  resolution constant 20% higher than simulated, the request synchronizer reaches only about
  19 years an engine and 5 years for a chip of four engines (estimates, release 1.2's layouts).
  A third stage would change the ring handshake's RTL, which stays frozen. The estimate rests on
  one temperature (100 C) and a rising input only.
- Missed targets of release 1.1, unchanged. The lane's standard cells drew 7.9 mW at 900 MHz
  against 7.6 mW in release 1.0, because the register files' clock buffers draw 0.27 mW a lane
  (run 017), and 8.2 mW in release 1.3 with the spares, whose share was not measured. The lane
  keeps 172 tie cells besides the spares' ties, not about 100 (run 016). The distributor's 35 ps
  budget on its register bus was dropped after two routes that overflowed (run 019).
- DRC runs on the sign-off command's sample of windows, release runs included, and not on the
  whole of any die.
- Mutants survive in both revisions and grades, each with a written reason in run 013.
- The hand-off SDC of the engine still reads some outputs up to 14.7 ps worse than the project's
  constraints where the registers behind one output differ in common-path credit. No DRC or LVS
  was run on the hand-off GDS files, which are the signed-off ones.

## Building and testing

Every level of both grades is built, signed off and handed off by one command, `make signoff`
(with `SIGNOFF_FLAGS=--release` for the release bars). The other targets run one part of it.

| target | what it does |
|---|---|
| `make synth LEVEL=asof_lane` | synthesis of one level (`asof_lane`, `asof_dist`, `asof_engine`) |
| `make layout LEVEL=asof_lane` | the layout stages of `flow/`, from the floorplan to the final database and GDS |
| `make equivalence LEVEL=asof_lane NETLIST=...` | a netlist against the RTL |
| `make equivalence-final LEVEL=asof_lane` | the final layout's netlist against the RTL |
| `make views LEVEL=asof_lane` | a partition's abstract LEF and Liberty at each corner, from the routed block |
| `make checks LEVEL=asof_lane [CHECK_STAGE=6_final]` | the project's floorplan, utilization, scan, Vt and hold-cell checks |
| `make cell-counts LEVEL=asof_lane` | synthesized and placed cells, spares apart, and hold, clock and tie cells against release 1.2 |
| `make scan-sim LEVEL=asof_lane` | a shift through every scan chain of the stitched netlist |
| `make reset-sim` | the four-state reset simulation of the top, RTL and synthesized netlists |
| `make model` | the ring and lane models (outside CI; needs the rumur package) |
| `make eco` | the exclusive-compare ECO on the base databases, in metal only: patched sources, the lane's ECO (the compare group's spares connected, the changed nets routed with every other wire held), its views and the top's GDS |
| `make eco-checks` | the ECO against the base: cells on changed nets against the limit of 200 (`make eco-cells`), wiring of the clock and supply nets (`make eco-wiring`), and the lane's and engine's GDS layer by layer, failing on any layer other than the ten ECO masks V1 to M6 (`make eco-layers`) |
| `make eco-layers-cases` | the layer check on small GDS pairs that must pass (the ten masks moved) or fail naming the layer (M1, M1 pins, V6, M7, fin) |
| `make handoff` | the views for chip integration, base and ECO: GDS, LEF, Liberty, routed netlist, SPEF and standalone SDC of every level, in `build/handoff/REVISION` with a `README.txt` |
| `make signoff [SIGNOFF_FLAGS=--release]` | both grades side by side, each: every level to GDS, the sign-off command at each level, the scripts above, then the ECO and its runs, and the hand-off views; with the flag, the release bars (`SIGNOFF_GRADES=1ghz` runs one grade) |
| `make placement-image LEVEL=asof_lane` | a picture of the placed cells without wiring: macros and blocks blue, standard cells magenta, the lane's insert loop yellow |
| `make vt-slack LEVEL=asof_lane` | a level's SLVT logic cells by the worst setup slack through them |
| `make integration-tables [RUN=...]`, `make integration-tables-check` | the integration notes' generated tables for the grade, and their check against the build |

Every target takes `GRADE=1ghz` for the 1 GHz grade, whose build goes to `build/1ghz`, or
`DERIVATIVE=4way` for the four-way derivative, in `build/4way`, and the 900 MHz build goes to
`build/`. A stage reruns only when the content of its inputs changes. The
thread count (`THREADS`, 8 by default) counts among a stage's settings, so a target run with
another count lays the levels out again. The 900 MHz lane came out the same byte for byte with
2 and 6 threads, and every level with 6 and 7 (runs 032, 033). Each stage from scan stitching on
writes its chain record beside its database (`build/LEVEL/STAGE_scan_chains.txt`). The clock
tree stage orders the chains again, so the scan check and the scan shift read the record of the
stage that they are given, and the ECO reads the final one.

CI is `bash .ci/run`. It installs make, tclsh, cmp and awk where they are missing and runs
`make ci THREADS=8`, whose 26 steps are the sign-off command's function checks with coverage and
mutants at every level and the derivative's function checks with coverage, the lane's placement
with its gates, equivalence of the placed and stitched lane with the RTL, early sign-off at every
level of both grades and of the derivative, the floorplan, utilization and scan-chain checks of
the placed lane and of the derivative's, the OpenROAD call check, the ECO layer check's cases,
and the 1 GHz configurations' lock check. `make ci-STEP` runs one step, and each step's log is kept in `build/ci`.

## Tools

The project needs the machine's sign-off command, `signoff`, configured in `signoff/` for each
level. Only SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and the equivalence
check run through the tools named in [Tools](tools/README.rst), which gives their versions and
which tool runs each step, and is the only place that names them. The Murphi models need rumur
from Debian.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macros, clock gates, synchronizers and the tie behind wrappers |
| `tb/` | testbench, reference model, macro models |
| `model/` | Murphi models of the ring and of the lane pipeline |
| `tests/` | the scan shift and reset simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, one Tcl script each, and per-level settings |
| `checks/` | the project's own checks of the placed design |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, design review, integration notes, releases |
| `eco/` | the exclusive-compare revision: RTL and testbench patches, and the ECO scripts |
| `derivatives/` | the four-way derivative's testbench patch, applied by `make derivative-source` |
| `runs/` | the table of runs, a record of each run that decided something, and pictures |
| `tools/` | the tools' make include, synthesis script and notes |
