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

![The engine at detailed placement: distributor column, four lanes, east column and north strip](runs/images/asof_engine_placed.png)

## Targets and measured results

Figures come from the sign-off command's whole runs of the lane (run 007, commit 425bafb) and the
distributor (run 008, commit 4b1d07b onward), and from the top's first pass (run 009, commit
5d777ee) and placement (run 004), as each row says. The runs are listed in [runs/](runs/runs.rst).

| target | specification | measured | from |
|---|---|---|---|
| setup at SS, extracted, 30 ps uncertainty, 5% OCV | 1.111 ns (900 MHz) | lane +49.7 ps, distributor +10.3 ps; top +30.5 ps against the partition views, but -180.7 ps in flat timing of the whole hierarchy (reset into the partitions) | runs 007, 008, 009 |
| hold, every corner | no negative slack | lane +8.6 ps, distributor +9.1 ps; top +11.9 ps against the views, -7.4 ps in flat timing at FF | runs 007, 008, 009 |
| insert loop | one cycle, no added stage | closed; +65 ps at placement | run 004 |
| latency | constant, at most 13 cycles | 10 cycles | bench, in the runs above |
| throughput | at least 7,920 of 8,000 operations per 1,000 cycles | 8,000 | bench, in the runs above |
| cells | lane 20,000, distributor 22,000, top 10,000 of its own; 112,000 placed | lane 23,700 and distributor 21,621 routed, with hold and clock cells; top 6,189 placed | runs 005, 006, 004 |
| ways per set | 2 planned, 2 to 4 accepted | 3, the count nearest 20,000 lane cells at trial placement; 88 macros | run 003 |
| starting utilization | lane 54%, distributor 52% | 54.0%, 51.9% | runs 004, 006, `checks/utilization.tcl` |
| channels | plain, at most 12 um | 6.48 um east to west, 3.24 um between lanes | run 004 |
| SLVT share | at most 28% at every level | lane 5.9%, distributor 7.1%, top 5.1% at placement | run 004, `checks/vt_share.tcl` |
| outline | 3:2, long side north-south | 199.96 x 299.97 um | run 004 |
| layers | partitions M1-M6, top M1-M7 | held by `checks/floorplan.tcl` and sign-off's routing check | runs 006, 007 |
| static IR drop | 3% per rail: 2% a partition, 1% the top | lane 0.53%, distributor 0.87%; top 0.87% against its 1% | runs 007, 008, 009 |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | lines 100%, branches 96.8% (lane, run 005) and 100%, 100% (distributor, run 008); mutants engine 30/30 and 18/20, lane 29/30 and 18/20, distributor 28/30 and 18/20 | run 005, CI |
| sign-off | SIGNOFF PASS at every level, base and ECO | lane and distributor SIGNOFF PASS; top not signed off (DRC rule M4.W.3, record; flat timing fails); ECO not started | runs 007, 008, 009 |

## Status

The engine is not signed off. The figures above come from commit 95cfadb and the runs named.

Closed:
- RTL of all three levels (three ways per set), frozen at commit 773c5ee: later RTL changes need
  a reason from a report, a review or a failing test. The reference model and the self-checking
  testbench, the two Murphi models (`make model`), constraints by mode, the scan shift and
  four-state reset simulations (`make scan-sim`, `make reset-sim`), flat timing
  (`make flat-timing`).
- The layout flow from synthesis to GDS and partition views, with its own checks
  (`make layout`, `make views`, `make checks`).
- The lane and the distributor sign off (SIGNOFF PASS, runs 007 and 008).
- CI (`make ci`): the sign-off function checks with coverage and mutants at every level, the
  lane's placement with its gates, equivalence of the placed lane with the RTL, early sign-off at
  every level and the floorplan checks.

Open (each stands in `signoff/pending` with its figure):
- The top: 812 DRC markers of rule M4.W.3 on the lane's register-file bar vias, which stand
  alone at the top; its record; flat timing of the whole hierarchy at -180.7 ps setup (reset into
  the partitions) and -7.4 ps hold (result outputs at FF). Run 009 gives the diagnosis.
- The functional ECO (exclusive compare) is not started; the base RTL carries its tie net.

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
| `make signoff` | every level to GDS, the sign-off command at each level, and the scripts above |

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
| `runs/` | the table of runs, a record of each run that decided something, and pictures |
| `tools/` | the tools' make include, synthesis script and notes |
