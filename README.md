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

## Release 1.0

Release 1.0 is commit 1e56451: the base revision and the exclusive-compare revision, both signed
off, with their hand-off views (`make handoff`) and the integration notes
([doc/integration.rst](doc/integration.rst)). From a clean clone of that commit,
`make signoff SIGNOFF_FLAGS=--release` passed all 21 steps in 42 minutes (run 014). The sign-off
command gave SIGNOFF PASS with the release bars for the lane, the distributor and the top of the
base, and for the ECO lane and the ECO top. The scan shift, four-state reset, flat timing, ECO cell
count and layout checks passed. The hand-off views of both revisions were built. Every netlist,
layout and view was byte for byte that of run 013, whose figures the table below gives.

Open at the release: DRC ran on the sign-off command's sample of windows, not on whole dies. The
margins of lane hold (+8.6 ps) and of the distributor's own worst path in flat timing (+4.8 ps)
are thin. The mutants listed under Status survive with written reasons. The hand-off SDC reads
outputs more pessimistically than the project's constraints.

## Targets and measured results

Figures are the base revision's unless a row says ECO. The sign-off figures come from the sign-off
command's whole runs of run 013 at every level, on the layouts of commit 21efa74 (the lane's,
distributor's and ECO lane's layouts are those of runs 007, 008 and 012, byte for byte), and from
flat timing of those layouts; earlier runs are named where a row rests on them. The runs are
listed in [runs/](runs/runs.rst).

| target | specification | measured | from |
|---|---|---|---|
| setup at SS, extracted, 30 ps uncertainty, 5% OCV | 1.111 ns (900 MHz) | lane +49.7 ps, distributor +10.3 ps, top +40.6 ps against the partition views; flat timing of the whole hierarchy +4.8 ps (inside the distributor) | run 013 |
| reset assertion bound | one core cycle from `rst_n` | +113.0 ps flat at SS, base and ECO (the ready outputs; lanes +168 ps) | run 013 |
| hold, every corner | no negative slack | lane +8.6 ps, distributor +9.1 ps, top +12.4 ps (ECO +10.1 ps); flat +10.0 ps at FF | run 013 |
| insert loop | one cycle, no added stage | closed; +65 ps at placement | run 004 |
| latency | constant, at most 13 cycles | 10 cycles | bench, run 013 |
| throughput | at least 7,920 of 8,000 operations per 1,000 cycles | 8,000 | bench, run 013 |
| cells | planned: lane 20,000, distributor 22,000, top 10,000 of its own; 112,000 placed | synthesized: lane 16,780, distributor 14,750, top 5,279; placed: 23,228, 21,621 and 9,288, 123,821 in the engine (103,530 without hold, clock and tie cells); reasons in the specification, section Sizes and margins | run 013, `make cell-counts` |
| ways per set | 2 planned, 2 to 4 accepted | 3, the count nearest 20,000 lane cells at trial placement; 88 macros | run 003 |
| outline at RTL freeze | lane 10,250 um2, distributor 5,342 um2, top 59,983 um2 at most | 10,249.2, 5,341.3 and 59,982.6 um2 (top 199.96 x 299.97 um, 3:2) | run 013 |
| starting utilization | lane 54%, distributor 52% | 54.0%, 51.9% | runs 004, 006, `checks/utilization.tcl` |
| channels | plain, at most 12 um | 6.48 um east to west, 3.24 um between lanes | run 004 |
| SLVT share | at most 28% at every level | lane 5.9%, distributor 7.1%, top 5.1% at placement | run 004, `checks/vt_share.tcl` |
| layers | partitions M1-M6, top M1-M7 | held by `checks/floorplan.tcl` and sign-off's routing check | run 013 |
| static IR drop | 3% per rail: 2% a partition, 1% the top | lane 0.53%, distributor 0.87%, top 0.87% | run 013 |
| clock insertion at SS, port register skew at the worst corner | port register skew at most 55.6 ps (5% of the period) | lane 247 ps and 18.6 ps, distributor 243 ps and 15.5 ps, top 298 ps and 13.9 ps | run 013 |
| power, workload at TT | none set | 564.1 mW an engine (137.6 mW a lane, 11.2 mW the distributor) | run 013 |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | lines and branches: lane 100% and 96.8%, distributor 100% and 100%, engine 99.2% and 97.2%; mutants: engine 30/30 and 18/20, lane 29/30 and 18/20, distributor 29/30 and 20/20; ECO lane 30/30 and 18/20 | run 013 |
| sign-off | SIGNOFF PASS at every level, base and ECO | SIGNOFF PASS for all five configurations, recorded | run 013 |
| ECO size | at most 200 cells added or moved a lane | 10 added, 14 removed, none resized or moved (`checks/eco_cells.tcl`) | run 012 |

## Status

Both revisions are signed off and released as 1.0 (run 014). Every configuration (lane, distributor and top of the base, ECO
lane and ECO top) gives SIGNOFF PASS in a whole run on the layouts of commit 21efa74 (run 013).
Flat timing, the scan shift and the four-state reset simulations pass for both revisions, and the
hand-off views build for both (`make handoff`).

Closed:
- RTL of all three levels (three ways per set), frozen at commit 773c5ee. The reference model and
  the self-checking testbench, the two Murphi models (`make model`), constraints by mode, the scan
  shift and four-state reset simulations (`make scan-sim`, `make reset-sim`), flat timing
  (`make flat-timing`).
- The layout flow from synthesis to GDS and partition views, with its own checks
  (`make layout`, `make views`, `make checks`, `make cell-counts`).
- Sign-off of the base revision at every level and of the exclusive-compare ECO (`make eco`),
  each recorded in `runs/signoff.csv` (runs 007, 008, 012, 013).
- The closure review (run 013): the outline goals of the locked limits, the reset bound's margin
  (+2.9 ps to +113.0 ps), a test for the distributor's surviving mutants and written reasons for
  the rest, no tool named outside `tools/`, and the sizes as built in the specification.
- The hand-off views for chip integration (`make handoff`) and the integration notes
  ([doc/integration.rst](doc/integration.rst)).
- CI (`make ci`): the sign-off function checks with coverage and mutants at every level, the
  lane's placement with its gates, equivalence of the placed lane with the RTL, early sign-off at
  every level and the floorplan checks. It passed on a clean clone of commit 3169518.

Open:
- DRC runs on the sign-off command's sample of windows (36 of the lane's 112, a fifth of the top's
  600), release runs included, not on the whole of any die.
- Thin margins: hold inside the lane passes by +8.6 ps, and flat timing's worst setup is the
  distributor's own +4.8 ps (+10.3 ps in its own run).
- Mutants that survive in both revisions, each with a written reason in run 013: the run-memory
  read enable stuck at 1, `lookup_valid` without its reset, `withdrawn` never set, and a crossbar
  clock gate's test enable stuck at 1. In the base revision `compare_exclusive` stuck at 0 also
  survives, since the net is a tie there.
- The hand-off SDC reads outputs up to 19 ps worse than the project's constraints (no
  common-path credit), so the distributor's outputs show -6.2 ps at SS when it is timed alone
  with them. No DRC or LVS was run on the hand-off GDS files, which are the signed-off ones.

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
