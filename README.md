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

Figures are from commit be56ba3 (runs 001 to 004 in [runs/](runs/runs.rst)) unless a row says
otherwise. Timing is at SS with placement parasitics and ideal clocks, since no level has been
routed yet.

| target | specification | measured | from |
|---|---|---|---|
| clock, setup at SS | 900 MHz (1.111 ns), 30 ps uncertainty, 5% OCV | placed WNS lane +51.8 ps, distributor +11.1 ps, top +115.0 ps, TNS 0 | run 004 |
| insert loop | one cycle, no added stage | placed +65 ps | run 004 |
| latency | constant, at most 13 cycles | not measured at three ways (the bench fails, see Status) | |
| throughput | at least 7,920 of 8,000 operations per 1,000 cycles | not measured at three ways | |
| cells | lane 20,000, distributor 22,000, top 10,000 of its own; 112,000 placed | lane 20,090, distributor 16,002, top 6,189; 98,551 placed, before clock tree and hold repair | run 004 |
| ways per set | 2 planned, 2 to 4 accepted | 3 (the count nearest 20,000 lane cells), 88 macros | run 003 |
| starting utilization | lane 54%, distributor 52% | 54.0%, 52.0% | run 004, `checks/utilization.tcl` |
| channels | plain, at most 12 um | 6.48 um east to west, 3.24 um between lanes | run 004 |
| SLVT share | at most 28% at every level | lane 5.9%, distributor 7.1%, top 5.1% | run 004, `checks/vt_share.tcl` |
| outline | 3:2, long side north-south | 199.96 x 299.97 um | run 004 |
| layers | partitions M1-M6, top M1-M7 | set in the flow and held by `checks/floorplan.tcl` | run 004 |
| static IR drop | 3% per rail (2% partition, 1% top) | not yet measured | |
| sign-off | SIGNOFF PASS at every level, base and ECO | not yet run whole | |

## Status

Closed:
- RTL of all three levels, the reference model and the self-checking testbench, the two Murphi
  models (`make model`), constraints by mode, and the layout flow through detailed placement at
  every level with its own checks.
- CI (`make ci`): the sign-off function checks, the lane's placement with its gates, equivalence
  of the placed lane with the RTL, early sign-off at every level and the floorplan checks.

Open:
- The testbench's reference model fails at three ways (its own held-entry check), so every
  bench run fails and mutants have not run at three ways.
- Clock tree, hold repair, routing, GDS, hand-off views and the whole sign-off run at every
  level. The distributor's routing is the main risk (run 004).
- The functional ECO (exclusive compare) is not started; the base RTL carries its tie net.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). Other targets:

| target | what it does |
|---|---|
| `make synth LEVEL=asof_lane` | synthesis of one level (`asof_lane`, `asof_dist`, `asof_engine`) |
| `make layout LEVEL=asof_lane` | the layout stages of `flow/` through detailed placement |
| `make equivalence LEVEL=asof_lane NETLIST=...` | a netlist against the RTL |
| `make model` | the ring and lane models (outside CI; needs the rumur package) |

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
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages, one Tcl script each, and per-level settings |
| `checks/` | the project's own checks of the placed design |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and pictures |
| `tools/` | the tools' make include, synthesis script and notes |
