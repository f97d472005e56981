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

## Targets and measured results

Figures are the base revision's unless a row says ECO. They come from the sign-off command's whole
runs at every level on the layouts of commit c726ac8 (run 011; the lane's and distributor's figures
equal their recorded runs 007 and 008), from flat timing of those layouts, from the ECO's runs on
commit d78b7da (run 012), and from the earlier runs that each row names. The runs are listed in
[runs/](runs/runs.rst).

| target | specification | measured | from |
|---|---|---|---|
| setup at SS, extracted, 30 ps uncertainty, 5% OCV | 1.111 ns (900 MHz) | lane +49.7 ps, distributor +10.3 ps, top +33.2 ps against the partition views; flat timing of the whole hierarchy +2.9 ps (the reset bound) | runs 007, 008, 011 |
| hold, every corner | no negative slack | lane +8.6 ps, distributor +9.1 ps, top +11.9 ps; flat +10.0 ps at FF | runs 007, 008, 011 |
| insert loop | one cycle, no added stage | closed; +65 ps at placement | run 004 |
| latency | constant, at most 13 cycles | 10 cycles | bench, in the runs above |
| throughput | at least 7,920 of 8,000 operations per 1,000 cycles | 8,000 | bench, in the runs above |
| cells | lane 20,000, distributor 22,000, top 10,000 of its own; 112,000 placed | lane 23,700 and distributor 21,621 routed, with hold and clock cells; top 5,276 of its own by the sign-off count (buffers and ties aside) | runs 005, 006, 011 |
| ways per set | 2 planned, 2 to 4 accepted | 3, the count nearest 20,000 lane cells at trial placement; 88 macros | run 003 |
| starting utilization | lane 54%, distributor 52% | 54.0%, 51.9% | runs 004, 006, `checks/utilization.tcl` |
| channels | plain, at most 12 um | 6.48 um east to west, 3.24 um between lanes | run 004 |
| SLVT share | at most 28% at every level | lane 5.9%, distributor 7.1%, top 5.1% at placement | run 004, `checks/vt_share.tcl` |
| outline | 3:2, long side north-south | 199.96 x 299.97 um | run 004 |
| layers | partitions M1-M6, top M1-M7 | held by `checks/floorplan.tcl` and sign-off's routing check | runs 006, 007, 011 |
| static IR drop | 3% per rail: 2% a partition, 1% the top | lane 0.53%, distributor 0.87%, top 0.87% | runs 007, 008, 011 |
| clock insertion at SS, port register skew at the worst corner | port register skew at most 55.6 ps (5% of the period) | lane 247 ps and 18.6 ps, distributor 243 ps and 15.5 ps, top 304 ps and 12.9 ps | run 011 |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | lines 100%, branches 96.8% (lane, run 005) and 100%, 100% (distributor, run 008); mutants engine 30/30 and 18/20, lane 29/30 and 18/20, distributor 28/30 and 18/20 | run 005, CI |
| sign-off | SIGNOFF PASS at every level, base and ECO | base: SIGNOFF PASS at every level; ECO: SIGNOFF PASS for the lane and the top (the distributor is unchanged); all recorded | runs 007, 008, 011, 012 |
| ECO size | at most 200 cells added or moved a lane | 10 added, 14 removed, none resized or moved (`checks/eco_cells.tcl`) | run 012 |

## Status

Both revisions are signed off. The base gives SIGNOFF PASS at every level on the layouts of commit
c726ac8 (run 011), and `make signoff` on a clean clone of commit f5cdffb rebuilt every level byte
for byte and passed all 14 steps. The exclusive-compare revision, an ECO on those databases, gives
SIGNOFF PASS for the ECO lane and the top with it (run 012, commit d78b7da). `make signoff` on a
clean clone of commit 7544ee5 passed all 20 steps, base and ECO, and rebuilt the ECO byte for byte. Flat timing, the scan
shift and the four-state reset simulations pass for both.

Closed:
- RTL of all three levels (three ways per set), frozen at commit 773c5ee: later RTL changes need
  a reason from a report, a review or a failing test. The reference model and the self-checking
  testbench, the two Murphi models (`make model`), constraints by mode, the scan shift and
  four-state reset simulations (`make scan-sim`, `make reset-sim`), flat timing
  (`make flat-timing`).
- The layout flow from synthesis to GDS and partition views, with its own checks
  (`make layout`, `make views`, `make checks`).
- Sign-off of the base revision at every level: the lane (run 007), the distributor (run 008)
  and the top (run 011), each recorded in `runs/signoff.csv`.
- The exclusive-compare ECO (`make eco`, run 012): RTL and testbench patches in `eco/`, the ECO
  script on the frozen lane, the lane's and the top's sign-off with their records, the ECO's scan
  shift, flat timing and cell count.
- CI (`make ci`): the sign-off function checks with coverage and mutants at every level, the
  lane's placement with its gates, equivalence of the placed lane with the RTL, early sign-off at
  every level and the floorplan checks.

Open:
- DRC was run on two of the sign-off command's samples of windows (240 of the top's 600 in all), not on
  the whole of any die.
- Thin margins: the reset bound in flat timing at SS passes by +2.9 ps in the base and +0.4 ps in
  the ECO revision, and hold inside the lane by +8.6 ps.
- Two control mutants survive in both revisions (a run-memory read enable stuck at 1, and
  `lookup_valid` without its reset), above the bar but without a test that tells them apart.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). Other targets:

| target | what it does |
|---|---|
| `make synth LEVEL=asof_lane` | synthesis of one level (`asof_lane`, `asof_dist`, `asof_engine`) |
| `make layout LEVEL=asof_lane` | the layout stages of `flow/`, from the floorplan to the final database and GDS |
| `make equivalence LEVEL=asof_lane NETLIST=...` | a netlist against the RTL |
| `make views LEVEL=asof_lane` | a partition's abstract LEF and Liberty at each corner, from the routed block |
| `make checks LEVEL=asof_lane [CHECK_STAGE=6_final]` | the project's floorplan, utilization, scan, Vt and hold-cell checks |
| `make scan-sim LEVEL=asof_lane` | a shift through every scan chain of the stitched netlist |
| `make reset-sim` | the four-state reset simulation of the top, RTL and synthesized netlists |
| `make model` | the ring and lane models (outside CI; needs the rumur package) |
| `make eco` | the exclusive-compare ECO on the base databases: patched sources, the lane's ECO, its views and the top's GDS |
| `make eco-cells` | the ECO's changed cells in the lane against the limit of 200 |
| `make handoff` | the views for chip integration, base and ECO: GDS, LEF, Liberty, routed netlist, SPEF and standalone SDC of every level, in `build/handoff/REVISION` with a `README.txt` |
| `make signoff` | every level to GDS, the sign-off command at each level, the scripts above, then the ECO and its runs |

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
