# As-of join probe engine

The engine answers as-of probes for a time-series database accelerator. Four probe ports and
four insert ports take 64-bit keys and timestamps, and for each probe the engine returns the row
ID of the latest insert of that key at or before the probe's timestamp, with the distance between
them and a status against a programmable tolerance, a constant 10 cycles after the probe was
accepted. It is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C) as three
levels: a distributor (`asof_dist`), a lane placed four times (`asof_lane`, three ways per set,
22 register-file macros each) and the top (`asof_engine`). The specification is
[doc/spec.rst](doc/spec.rst), and the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![The engine routed: distributor column, four lanes, east column and north strip](runs/images/asof_engine_routed.png)

## Release 1.1

Release 1.1 recovers area from release 1.0 on the frozen RTL and ships both revisions again. It
is commit 32d3044. From a clean clone of it, `make signoff SIGNOFF_FLAGS=--release` passed all 21
steps with SIGNOFF PASS for all five configurations (run 020). The engine places 116,498 cells against 123,821 in
release 1.0 (the specification's estimate is 112,000, and the target 117,600 at most):

- shared tie cells on the register files' tied pins, 170 a lane instead of 1,236 (run 016)
- the register files clocked ahead of the registers, which removes most hold cells on their
  inputs (run 017)
- the scan chains ordered again on the clock tree, which removes most hold cells on scan links
  (run 018)
- a minimum-delay budget of 30 ps on the lanes' `cfg_tolerance`, derived from flat timing and
  checked by it (run 019)
- a hand-off SDC that keeps the common-path credit of the project's constraints, so that every
  level passes alone at every corner (run 015)

Power figures are now split into standard cells and register files
([doc/integration.rst](doc/integration.rst), section Power). Three targets of the job were missed
and are listed under Open.

## Release 1.0

Release 1.0 is commit 1e56451. From a clean clone of it, `make signoff SIGNOFF_FLAGS=--release`
passed all 21 steps (run 014). To rebuild it, check out that commit in a clean clone and run the
same command; the build folder must start empty, since stages rerun only on changed inputs.

## Targets and measured results

Figures are the base revision's unless a row says ECO. The sign-off figures come from the sign-off
command's whole runs recorded for release 1.1 (`runs/signoff.csv`, commit 32d3044, run 020) and from
flat timing of the same layouts; earlier runs are named where a row rests on them. Release 1.0's
figures are in run 013. The runs are listed in [runs/](runs/runs.rst).

| target | specification | measured | from |
|---|---|---|---|
| setup at SS, extracted, 30 ps uncertainty, 5% OCV | 1.111 ns (900 MHz) | lane +67.5 ps, distributor +19.6 ps, top +42.6 ps against the partition views; flat timing of the whole hierarchy +14.7 ps (inside the distributor) | run 020 |
| reset assertion bound | one core cycle from `rst_n` | +18.4 ps flat at SS, into lane 0 (release 1.0: +113.0 ps, the ready outputs, and +168 ps into the lanes); ECO +14.3 ps into lane 0 | run 020 |
| hold, every corner | no negative slack | lane +10.2 ps, distributor +9.2 ps, top +13.6 ps (ECO lane +10.2 ps, ECO top +13.6 ps); flat +10.1 ps at FF | run 020 |
| minimum-delay budgets | none set | `cfg_tolerance` into a lane, 30 ps: earliest change 54.7 ps at FF, margin +24.7 ps | run 019 |
| insert loop | one cycle, no added stage | closed; +65 ps at placement | run 004 |
| latency | constant, at most 13 cycles | 10 cycles | bench, run 020 |
| throughput | at least 7,920 of 8,000 operations per 1,000 cycles | 8,000 | bench, run 020 |
| cells | planned: lane 20,000, distributor 22,000, top 10,000 of its own; 112,000 placed | synthesized: lane 16,780, distributor 14,750, top 5,279; placed: 21,549, 21,339 and 8,963, 116,498 in the engine (release 1.0: 123,821); hold cells 9,253 (12,552); reasons in the specification, section Sizes and margins | run 020, `make cell-counts` |
| ways per set | 2 planned, 2 to 4 accepted | 3, the count nearest 20,000 lane cells at trial placement; 88 macros | run 003 |
| outline at RTL freeze | lane 10,250 um2, distributor 5,342 um2, top 59,983 um2 at most | 10,249.2, 5,341.3 and 59,982.6 um2 (top 199.96 x 299.97 um, 3:2) | run 020 |
| starting utilization | lane 54%, distributor 52% | 54.0%, 51.9% | runs 004, 006, `checks/utilization.tcl` |
| channels | plain, at most 12 um | 6.48 um east to west, 3.24 um between lanes | run 004 |
| SLVT share | at most 28% at every level | lane 11.4%, distributor 11.5%, top 10.4% of the final cells (release 1.0: 7.6%, 10.2%, 11.4%) | run 020, `checks/vt_share.tcl` |
| layers | partitions M1-M6, top M1-M7 | held by `checks/floorplan.tcl` and sign-off's routing check | run 020 |
| static IR drop | 3% per rail: 2% a partition, 1% the top | lane 0.61%, distributor 0.84%, top 0.87%, at the power with the assumed register-file figure added (estimates) | run 020 |
| clock insertion at SS, port register skew at the worst corner | port register skew at most 55.6 ps (5% of the period) | lane 235 ps and 17.3 ps, distributor 243 ps and 14.2 ps, top 291 ps and 6.4 ps | run 020 |
| power, workload at TT | none set | 565.1 mW an engine (release 1.0: 564.1): standard cells 45.2 mW (44.1), register files 438.4 mW from the kit's stand-in Liberty and 81.6 mW assumed by the specification, both estimates; a lane 137.9 mW (7.9, 109.6 and 20.4 mW), the distributor 11.2 mW, the top's own cells 2.3 mW; split in the integration notes, section Power | run 020 |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | as in release 1.0, whose RTL and bench are unchanged: lines and branches lane 100% and 96.8%, distributor 100% and 100%, engine 99.2% and 97.2%; mutants engine 30/30 and 18/20, lane 29/30 and 18/20, distributor 29/30 and 20/20; ECO lane 30/30 and 18/20 | run 020 |
| sign-off | SIGNOFF PASS at every level, base and ECO | SIGNOFF PASS for all five configurations with the release bars | run 020 |
| ECO size | at most 200 cells added or moved a lane | 10 added, 14 removed, none resized or moved (`checks/eco_cells.tcl`) | run 020 |

## Status

Both revisions are signed off and released as 1.1 (run 020), on the layouts of commit 32d3044, which
rebuilds them byte for byte. Every configuration gives SIGNOFF PASS with the release bars, flat timing, the
scan shift and the four-state reset simulations pass for both revisions, and the hand-off views
build and pass their checks for both.

Closed:
- RTL of all three levels (three ways per set), frozen at commit 773c5ee. The reference model and
  the self-checking testbench, the two Murphi models (`make model`), constraints by mode, the scan
  shift and four-state reset simulations (`make scan-sim`, `make reset-sim`), flat timing with
  the partitions' minimum-delay budgets (`make flat-timing`).
- The layout flow from synthesis to GDS and partition views, with its own checks
  (`make layout`, `make views`, `make checks`, `make cell-counts`, `make hold-sources`).
- Sign-off of the base revision at every level and of the exclusive-compare ECO (`make eco`),
  each recorded in `runs/signoff.csv` (releases 1.0 and 1.1, runs 013 and 020).
- Area recovery for release 1.1 (runs 016 to 019), with a review of the changed plan
  ([doc/design_review.rst](doc/design_review.rst), R23 to R31).
- The hand-off views for chip integration (`make handoff`), whose SDC now times each level alone
  as its constraints do (run 015), and the integration notes ([doc/integration.rst](doc/integration.rst)).
- CI (`make ci`): the sign-off function checks with coverage and mutants at every level, the
  lane's placement with its gates, equivalence of the placed lane with the RTL, early sign-off at
  every level and the floorplan checks. It passed on a clean clone of commit 32d3044 with an
  empty HOME in 10 minutes (run 020).

Open:
- Missed targets of release 1.1. Power: the lane's standard cells draw 7.9 mW against 7.6 mW in
  release 1.0 and the engine's total rises by 1.0 mW, since the register files' clock buffers
  draw 0.27 mW a lane; three variants of the lead (none, one BUFx4 and one BUFx2 a register file)
  all stayed above release 1.0, and without the lead the engine would exceed the cell target
  (run 017). The lane keeps 170 tie cells, not about 100, because 5 fF register-file pins allow
  eight a tie within the kit's smallest load limit (run 016). Hold cells are 9,253 against the
  aim of 6,276: the distributor's west inputs (2,673) follow from the clock plan, and the lanes'
  data inputs (566 each) from the missing common-path credit at SS (run 019). The distributor's
  35 ps budget on its register bus was dropped after two routes that overflowed (run 019).
- The reset assertion bound keeps +18.4 ps flat at SS (+14.3 ps in the ECO revision), against
  +113.0 ps in release 1.0. Each lane's hold repair put three delay cells on its `rst_n` input
  and three on `probe_valid`, which the slow corner asks for (run 019). In release 1.0's flat timing `rst_n`
  changed 71 ps or more after a lane's mean clock arrival at FF, so a minimum-delay budget on it
  would remove those cells. It was not made for this release.
- The integration notes' tables of clock arrival and of the engine's timing model against the top
  still give release 1.0's figures (run 013); the hand-off views themselves are rebuilt (run 020).
- DRC runs on the sign-off command's sample of windows (36 of the lane's 112, a fifth of the top's
  600), release runs included, not on the whole of any die.
- Thin margins: the distributor's hold passes by +9.2 ps and flat hold by +10.1 ps at FF. The
  lanes' constraints count their probe and insert inputs from 0, while in flat timing the data
  arrives up to 6 ps earlier at FF, which the lanes' own margin covers (run 019).
- Mutants that survive in both revisions, each with a written reason in run 013: the run-memory
  read enable stuck at 1, `lookup_valid` without its reset, `withdrawn` never set, and a crossbar
  clock gate's test enable stuck at 1. In the base revision `compare_exclusive` stuck at 0 also
  survives, since the net is a tie there.
- The hand-off SDC of the engine still reads some outputs up to 14.7 ps worse than the project's
  constraints, where the registers behind one output differ in common-path credit (each such
  path keeps +45 ps or more). No DRC or LVS was run on the hand-off GDS files, which are the
  signed-off ones.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). Other targets:

| target | what it does |
|---|---|
| `make synth LEVEL=asof_lane` | synthesis of one level (`asof_lane`, `asof_dist`, `asof_engine`) |
| `make layout LEVEL=asof_lane` | the layout stages of `flow/`, from the floorplan to the final database and GDS |
| `make equivalence LEVEL=asof_lane NETLIST=...` | a netlist against the RTL |
| `make views LEVEL=asof_lane` | a partition's abstract LEF and Liberty at each corner, from the routed block |
| `make checks LEVEL=asof_lane [CHECK_STAGE=6_final]` | the project's floorplan, utilization, scan, Vt and hold-cell checks |
| `make cell-counts LEVEL=asof_lane` | synthesized and placed cells, with hold, clock and tie cells apart |
| `make scan-sim LEVEL=asof_lane` | a shift through every scan chain of the stitched netlist |
| `make reset-sim` | the four-state reset simulation of the top, RTL and synthesized netlists |
| `make model` | the ring and lane models (outside CI; needs the rumur package) |
| `make eco` | the exclusive-compare ECO on the base databases: patched sources, the lane's ECO, its views and the top's GDS |
| `make eco-cells` | the ECO's changed cells in the lane against the limit of 200 |
| `make handoff` | the views for chip integration, base and ECO: GDS, LEF, Liberty, routed netlist, SPEF and standalone SDC of every level, in `build/handoff/REVISION` with a `README.txt` |
| `make signoff [SIGNOFF_FLAGS=--release]` | every level to GDS, the sign-off command at each level, the scripts above, then the ECO and its runs, and the hand-off views; with the flag, the release bars |

A stage reruns only when the content of its inputs changes. Build output goes to `build/`.
Each stage from scan stitching on writes its chain record beside its database
(`build/LEVEL/STAGE_scan_chains.txt`). The clock tree stage orders the chains again, so the scan
check and the scan shift read the record of the stage that they are given, and the ECO reads the
final one.

## Tools

The project needs the machine's sign-off command, `signoff`, configured in `signoff/` for each
level; only SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run
through the tools named in [tools/README.rst](tools/README.rst), which is the only place that
names them. Murphi models need rumur from Debian.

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
| `doc/` | specification, interface, design review, integration notes |
| `eco/` | the exclusive-compare revision: RTL and testbench patches, and the ECO scripts |
| `runs/` | the table of runs, a record of each run that decided something, and pictures |
| `tools/` | the tools' make include, synthesis script and notes |
