=================
Integration notes
=================

The as-of join probe engine is delivered as one hardened block, ``asof_engine``, a 3:2
rectangle with its long side north to south. Its size is derived in *As-of join probe
engine specification*, section Sizes and margins, and the built dimensions are recorded in
the README and under runs/. Inside it the distributor (``asof_dist``)
and four lanes (``asof_lane``) are hardened partitions, and the top adds the result
crossbar, counters, register block and ring controller. The chip carries four engines,
which share one register ring. Functions, ports and registers are described in
*Interface*, and the design in *As-of join probe engine specification*.

Two revisions ship, each in two speed grades. The base revision compares inclusively, and the
revision with the exclusive compare adds one register bit per lane through a functional ECO,
made in metal only from release 1.3. `Two revisions`_ gives what differs and which masks the
two share. The 900 MHz grade and the 1 GHz grade have the same RTL,
outline, pins and latency, and differ in their layouts and constraints. ``make handoff`` writes
the 900 MHz grade's views into ``build/handoff`` and ``make handoff GRADE=1ghz`` the 1 GHz
grade's into ``build/1ghz/handoff``. Where a figure below differs by grade, both are given.


Hand-off views
==============

``make handoff`` builds every view below from a clean checkout, for both revisions, into
``build/handoff/base`` and ``build/handoff/exclusive_compare``. It builds the layouts and the
ECO first through their own rules, and each folder ends with a generated ``README.txt`` that
lists the files and gives the figures of this section for that build.

.. list-table::
   :header-rows: 1
   :widths: 18 50

   * - view
     - contents
   * - GDS
     - ``asof_engine`` with the partitions merged in, and each partition alone
   * - LEF
     - abstract of ``asof_engine`` for the chip (pins on the edges as placed, ``VDD`` and
       ``VSS`` on the M7 straps, obstructions on M1 to M7), and of each partition for the top
   * - Liberty
     - timing model of ``asof_engine`` and of each partition at the slow (SS, 0.63 V, 100 C),
       typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C) corners
   * - netlist
     - Verilog of each level after routing, partitions as instances in the top
   * - SPEF
     - extracted parasitics of each level, one file per corner
   * - SDC
     - constraints of each level by mode (``func``, ``shift``) and corner, standing alone

Each timing model is written in a session with only its own corner loaded, so that no view
takes another corner's clock-to-output, and from constraints without driving cells, which
would otherwise be counted into every arc. The engine's model is written at the top with the
revision's partition models and the top's parasitics. Its checks carry the 5% derates and its
delay arcs carry none, so that the chip's own derate scales them. It holds the checks of both
modes, since ``scan_en`` and ``test_mode`` are left free, and its arcs from ``rst_n`` include
the reset synchronizers' asynchronous clear. The reset and crossing bounds are exceptions and
stand only in the SDC.

The ``fakeregfile`` macros come with typical timing only, which every corner uses, derated by
10% each way. Every arc through a macro, in the lane's model and so in the engine's, is
therefore an estimate at the slow and the fast corner. The kit has one set of extraction
rules, so the three SPEF files of a level hold one extraction under three names.

The project's constraints count each port delay from the register clock pin nearest the mean
clock arrival, which they find in the session. Timing against that pin gives every path from a
register to an output the common-path credit between the register's clock path and the pin's,
while paths from input ports get none. The hand-off SDC writes each port delay out as a plain
number for its corner, with no reference pin, so that the files read without this installation
and with the engine's model as well as with a netlist. An input's number is its budget plus the
pin's late arrival (the early one for hold). An output's number is its budget less the pin's
early arrival (the late one for hold) and less the credit of the registers behind the port. This
is exact wherever those registers share one credit, as at every output of the lane and the
distributor. Where they differ, the smallest credit is taken, so that no path reads better than
under the project's constraints. Paths from an input port to an output port, and the reset
bounds into output ports, which count from the port alone, are restated in the SDC as path
delays between the two ports with the required time that each path had.

Each SDC is read back alone by the target and compared with the project's constraints. The
worst setup and hold slack from every input port, and from every startpoint to every output
port, must agree to 0.15 ps after the credit left out, and no slack may be negative. The engine's
model is read back in the same way, and the target fails on any path of this machine in an SDC.
The lane and the distributor agree on every path, so the distributor's outputs read +5.0 ps at
SS under both. Credit is left out only at the top, at outputs that registers of different
credit reach. The ready outputs are reached both from the core reset synchronizer and through
the distributor's clock pin, and the synchronizer's paths lose up to 14.7 ps at SS
(``probe0_ready`` setup +250.2 ps against +264.9 ps). At FF the result outputs lose up to
13.6 ps on their paths from the result crossbar, and at SS a few ``ring_out_data`` bits lose up
to 6.0 ps on the ring node's own register. Every path that loses credit keeps at least +45 ps.
The figures are those of ``make handoff`` on the release 1.0 layouts (run 015), and both
revisions give the same at the top.

The top's timing model covers only paths that reach its ports. Paths inside the partitions
are signed off in the partitions. Flat timing with every level's netlist and SPEF
(``make flat-timing``) is the check of choice where the chip needs more than the models give.

Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 10 40 12

   * - edge
     - ports
     - layers
   * - west
     - ``probe<N>_*`` on the northern half and ``insert<N>_*`` on the southern half, bit-sliced
       across the four ports of each kind as the specification's floorplan section gives
       (1,232 pins). The upstream partitioner's channel interleaves its four buses the same way.
     - M4, M6
   * - east
     - ``result<N>_*`` (336 pins)
     - M4, M6
   * - north
     - ``ring_*``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]`` (154 pins)
     - M5

The engine routes on M1 to M7. The chip may route over it on M8 and above. The west edge
faces the upstream partitioner across a channel, and the east edge faces the result
aggregator.

Port timing
-----------

These budgets are the specification's limits. Each gives the time available outside the
engine within one cycle, counted from the mean clock arrival at the engine's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 24

   * - ports
     - input
     - output
     - driver and load assumed
   * - ``probe*``, ``insert*`` (ready outputs included)
     - 500 ps (1 GHz grade: 450 ps)
     - 500 ps (450 ps)
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``result*`` and the rest
     - 500 ps (450 ps)
     - 445 ps (401 ps)
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``ring_*``
     - 2.25 ns
     - 2.25 ns
     - ``BUFx4_ASAP7_75t_R``, 20 fF
   * - every port in ``shift``
     - 30% of the period
     - 30% of the period
     - ``BUFx4_ASAP7_75t_R``, 10 fF

The probe and insert readies come from registers. The sender can use them without a
combinational path back through the engine.

Clock reference
---------------

The budgets count from the mean clock arrival at the top's own registers, as the top's sign-off
and flat timing read them. The partitions' registers sit behind their models and are not
counted. For the budgets to hold, the chip's registers at the other end of each port path must
be clocked as late as the engine's port registers. The chip's tree should therefore balance the
engine's ``clk`` pin as a sink with the insertion delay in the first column of the clock arrival
table of its grade, at each corner. Timing with the engine's Liberty accounts for this by itself,
since its arcs count from the ``clk`` pin.

The means are taken with the constraints' driving cell on the clock pin, as the sign-off reads
them. The range over every register includes the partitions' registers. It is read from the
engine's model, which is written without driving cells. The mean over every register is later
than the top's own. On the layouts of run 013 it was 345.7 ps at SS and 227.6 ps at FF, and held
to that reference instead, the layout missed by -10.9 ps of setup at SS and -8.0 ps of hold at FF
in flat timing. A chip that balances its tree to the engine's average register rather than to its
port registers must take that into account.

The engine's model carries the same reference. The second table of each grade compares the
model's figures at SS with the top's own paths in the same session, for one port of each
interface. An input's figures are the setup and hold that it needs at the port, and an output's
are its clock-to-output delay, late and early, all counted from the edge at the ``clk`` or
``ring_clk`` pin. Setup and hold carry the constraints' derates in both columns, and
clock-to-output carries them in neither, as in the model.

Both grades' tables are generated from the hand-off views of the base revision by
``make integration-tables`` (with ``GRADE=1ghz`` for the 1 GHz grade), and ``RUN`` names the
run in their titles. ``make integration-tables-check`` writes them again from the build and
fails on any difference from the committed tables, on a missing input and on a line that it
does not understand. The hand-off step of ``make signoff`` runs it for each grade.

.. include:: integration_tables_900mhz.rst

.. include:: integration_tables_1ghz.rst

On the release 1.0 layouts (run 015), the model timed alone with the standalone SDC of its
corner gave the top's port slacks under the project's constraints to 0.2 ps on inputs
(``probe0_valid`` setup +61.8 ps against +61.9 ps at SS). Its outputs read up to 3.3 ps worse
at SS (``ring_out_valid`` setup +2247.9 ps against +2251.2 ps), which is what the model's arcs
add. Outputs whose registers differ in credit also lose what the SDC leaves out, as described
under `Hand-off views`_.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 28 16 30

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 1.111 ns (900 MHz), 1.000 ns in the 1 GHz grade
     - 10 ns
     - core, probe, insert and result ports
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - register ring ports, asynchronous to ``clk``

Both clocks enter at the north edge. The chip's constraints must treat ``clk`` and
``ring_clk`` as asynchronous to each other. Inside the engine they meet only through
synchronizers. Timing uses 30 ps of setup and 8 ps of hold uncertainty.

``rst_n`` resets the core and ``ring_rst_n`` the ring controller. Both are active low, may be
asserted at any phase of their clock and are synchronized inside the engine, so the chip needs
no synchronizer of its own. What each does alone and together is given in *Interface*,
section Resets. For the chip:

.. list-table::
   :header-rows: 1
   :widths: 14 24 32 30

   * - reset
     - minimum length
     - assertion
     - release
   * - ``rst_n``
     - 80 ns (16 ``ring_clk`` cycles), alone or with ``ring_rst_n``
     - readies low within 611 ps and results low within 666 ps of the port, every core register
       reset at the next ``clk`` edge after 1.111 ns (1 GHz grade: 550 and 599 ps, and 1.000 ns)
     - readies rise after the third ``clk`` edge after ``rst_n`` rises (the fourth within the
       synchronizer's window)
   * - ``ring_rst_n``
     - 80 ns, alone or with ``rst_n``
     - ``ring_out_*`` low within one ``ring_clk`` cycle (5 ns)
     - flits are taken from the third ``ring_clk`` edge after it rises (the fourth within the
       window)

The order of release of the two is free. A ring reset leaves the registers as they were, so
the chip can recover a hung ring without losing the engine's settings. The assertion bounds
count from the port alone, without the clock tree's latency, and the release goes through the
synchronizers, so the chip needs no timing of its own on either reset. In flat timing of run
013 the core reset's bound passes by +113.0 ps at SS in both revisions, on the path through the
distributor to the ready outputs.


Scan and test
=============

The engine has nine scan chains, shifted at 10 ns on both clocks with ``scan_en`` high. From
release 1.3 the spare flops are on the chains too (17 a lane, 14 in the distributor and 12 in
the top at 900 MHz; 21, 16 and 14 at 1 GHz), so the lengths differ by grade. They are the same
in both revisions: the exclusive compare's register is the spare flop ``spare_compare_port_0``,
already on the second chain of each lane in the base layout.

.. list-table::
   :header-rows: 1
   :widths: 8 10 46 18 18

   * - chain
     - clock
     - contents, from ``scan_in`` to ``scan_out``
     - flops, 900 MHz
     - flops, 1 GHz
   * - 0, 1
     - ``clk``
     - one chain of the distributor, then one chain of lane 0
     - 2,373 + 3,011 or 3,012 = 5,384 or 5,385
     - 2,374 + 3,013 or 3,014 = 5,387 or 5,388
   * - 2 to 7
     - ``clk``
     - one chain of lane 1, 2 or 3 (first chain on even numbers), then some of the top's own
       ``clk`` flops
     - 3,011 or 3,012, then 194 (chains 2 to 5) or 195 (6, 7)
     - 3,013 or 3,014, then 194 (chains 2, 3) or 195 (4 to 7)
   * - 8
     - ``ring_clk``
     - the top's ``ring_clk`` flops
     - 197
     - 197

The figures are the chain records of the release 1.3 layouts (run 031). The kit's scan flop has
only an inverted output, so the data inverts at every flop along a chain.

``test_mode`` makes each reset synchronizer pass its raw reset, and the tester then drives
the resets directly. In functional mode ``scan_en`` and ``test_mode`` must both be 0. The clock
gates take ``scan_en`` on their test enable, and all flops shift.


Register ring across four engines
=================================

The four engines of the chip and the host form one loop. The host's output drives engine
0's ``ring_in_*``, each engine's ``ring_out_*`` drives the next engine's ``ring_in_*``, and
engine 3's ``ring_out_*`` returns to the host. Each engine's ``ring_clk`` comes from the chip.
``ring_out_*`` comes from a register gated by the ring reset, so it falls as soon as
``ring_rst_n`` asserts, without a ``ring_clk`` edge. An engine whose neighbour upstream is
reset alone can take part of a flit that falls between its edges, such as a WRITE whose hop
count and address have lost bits, and write a register that nobody addressed. The four engines
of a ring therefore take one ``ring_rst_n``, asserted together with the reset of the host's
ring logic.

A request with hop count ``k`` is carried out by engine ``k`` (0 to 3). Each engine it passes
decrements the hop count, and each node adds one ``ring_clk`` cycle. A request with a hop
count of 4 or more passes all four engines and comes back to the host as a request with its hop
count less 4, which the host should treat as a missing target. Responses pass the remaining
engines unchanged. A request to engine ``k`` passes ``k`` nodes on its way, and its response
leaves through node ``k`` and passes the ``3 - k`` nodes after it, so the ring adds four
``ring_clk`` cycles to each access, plus any wait for an empty slot and the time on the core
side.

Some rules for the host follow from the node's behaviour in *Interface*, section Register
ring:

* Keep at most one request outstanding per engine, and retry a request answered BUSY. A
  request that follows the previous response very closely can still meet a busy engine.
* Leave empty slots. A finished response leaves only in a cycle in which nothing arrives at
  its engine, so a host that sends a flit in each cycle delays all responses.
* Time out. A ring reset loses whatever is on the ring, and a write taken by an engine just
  before its ring reset takes effect without a response. Read the register back after a
  time-out. A flush, and a base write that keeps the base, leave nothing to read back, so
  after a time-out the host repeats it before the next window's inserts start.
* A response carries hop count 0 and the request's address, but no engine number. With
  requests outstanding at several engines, responses return in any order: each leaves its
  engine in the first empty slot after an access whose length is not fixed. The host
  therefore gives each of them its own address, or keeps one request outstanding on the ring
  at a time.

The ring port budgets above are set for each engine alone. Two engines wired directly to each
other are timed with the actual arcs of their Liberty views plus the wire and the
``ring_clk`` skew between them, because the two 2.25 ns budgets alone add up to more than the
cycle leaves.


Power
=====

The supply nets are ``VDD`` and ``VSS``. Cells take power from M1 and M2 rails, the
partitions have M5 and M6 straps, and the top has M7 straps. The engine's LEF gives each
supply as its 21 M7 straps (0.544 um wide, running north to south over the die), which is where
the chip's grid connects. The static IR-drop limit of 3% per rail is shared as 2% inside a
partition and 1% at the top, measured from the top's M7 straps. The chip's own drop above M7
comes on top of it.

Power is taken from the testbench's workload run on each level's routed netlist with its
parasitics, at TT and the 1.111 ns period, without glitch power. It splits into standard cells,
the register files at the power of their Liberty, and the specification's assumed figure for
each register file (1.5 mW for each ``fakeregfile_128x64`` and 0.6 mW for each
``fakeregfile_32x46``). The sign-off adds the assumed figure to every instance on top of its
Liberty power, which is 20.4 mW for the 22 register files of a lane. The top counts each
partition at the power of the partition's own run.

.. list-table:: Power by level, release 1.1 (run 020), release 1.0 in parentheses, workload run at TT (mW)
   :header-rows: 1

   * - level
     - total
     - standard cells
     - register files, Liberty (estimate)
     - register files, assumed (estimate)
   * - ``asof_lane``, each
     - 137.9 (137.6)
     - 7.9 (7.6)
     - 109.6 (109.6)
     - 20.4 (20.4)
   * - ``asof_dist``
     - 11.2 (11.2)
     - 11.2 (11.2)
     - none
     - none
   * - ``asof_engine``, the top's own cells
     - 2.3 (2.4)
     - 2.3 (2.4)
     - none
     - none
   * - ``asof_engine``, with four lanes and the distributor
     - 565.1 (564.1)
     - 45.2 (44.1)
     - 438.4 (438.4)
     - 81.6 (81.6)

.. list-table:: Power by level, 1 GHz grade (run 024), workload run at TT with ``clk`` at 1.0 ns (mW)
   :header-rows: 1

   * - level
     - total
     - standard cells
     - register files, Liberty (estimate)
     - register files, assumed (estimate)
   * - ``asof_lane``, each
     - 153.2
     - 9.1
     - 121.4
     - 22.7
   * - ``asof_dist``
     - 12.2
     - 12.2
     - none
     - none
   * - ``asof_engine``, the top's own cells
     - 2.4
     - 2.4
     - none
     - none
   * - ``asof_engine``, with four lanes and the distributor
     - 627.2
     - 51.0
     - 485.6
     - 90.7

In the 1 GHz grade the register files' assumed figures are 1.667 and 0.667 mW, the 900 MHz
figures scaled with the clock.

In release 1.1 a lane's standard cells draw 0.3 mW more than in release 1.0, although it places
1,679 fewer cells. The tie and scan hold cells that went carried almost no activity, while the
register files' clock buffers (section Clock distribution of the specification) draw 0.6 mW, of
which the leaf buffers that fed those pins before gave back 0.3 mW.

Both register-file figures are estimates. The ``fakeregfile`` macros are the kit's stand-ins
and not real memories, so their Liberty power is that of a stand-in model. At the workload's
activity each macro draws about 5.0 mW from that Liberty, nearly all of it internal power that
hardly changes with activity (4.84 mW for either size). With the assumed figure on top, the
register files make up 130.0 mW of the lane's 137.9 mW. Note that the power check's instance
table holds each register file at its Liberty power alone, while the level's macro power and
total include the assumed figure. Real memories would bring figures of their own in place of
both.

.. list-table:: Static IR drop by level, workload run at TT
   :header-rows: 1

   * - level
     - release 1.1 (run 020)
     - release 1.0 (runs 007, 008, 013)
   * - ``asof_lane``
     - 0.61% of 2%
     - 0.53%
   * - ``asof_dist``
     - 0.84% of 2%
     - 0.87%
   * - ``asof_engine``
     - 0.87% of 1%
     - 0.87%

The IR-drop analysis draws each register file at its Liberty power with the assumed figure
added, so it sees a lane at 137.9 mW. At the top it draws each partition at its own run's
total, which is 565.1 mW in all. The drops are therefore estimates as well. The split was read
from the power checks' instance tables and figures of the sign-off runs of each release.
``runs/power_split.py`` prints the split from a run folder.


Two revisions
=============

The base revision and the exclusive-compare revision have the same footprint, pins, supply
straps and clock tree, and the top's own database is the same file in both. From release 1.3
the exclusive compare is a metal-only change. Every level of both grades carries spare cells in
its base layout (*As-of join probe engine specification*, section Spare cells), and in each lane
the revision connects the ten spares of the group beside the compare's pins: the register
behind LANE_CONTROL bit 1 is a spare flop, already on its clock leaf and in its scan chain, and
its write enable and read-back are spare gates. No cell is added, removed, resized or moved; the
tie cells and gates whose loads moved to the register stay in place with their outputs open.
Only the changed nets are rerouted (28 a lane at 900 MHz and 27 at 1 GHz), every other wire,
the clock nets and the grid included, as in the base revision (run 030).

**Shared masks.** A layer-by-layer XOR of the base and exclusive-compare GDS of the lane and of
the engine, in each grade, finds differences in V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6 only.
Every layer up to and including M1 (well, fin, gate, gate cut, active, the select and Vt
layers, the local interconnect LIG and LISD, V0 and M1) and the layers above M6 (V6 and M7, the
top of the engine's grid) are the same, so the two revisions of a grade share those masks and
differ in the ten masks from V1 to M6. The chip can release the shared masks before the choice
of revision. ``make eco-checks`` holds this: its layer check fails on any difference outside
the ten masks (runs 030, 031 and 039).

Nothing else differs at the ports. In the base revision the bit reads 0 and every lane compares
inclusively. In the exclusive-compare revision it resets to 0, and a lane with the bit set
returns the latest entry strictly before the probe's timestamp (*Interface*, section Exclusive
compare revision). The chip can take either revision without changing its floorplan,
constraints or grid. At the top the revision keeps +9.0 ps of hold at 900 MHz and +7.8 ps at
1 GHz, against +9.1 and +10.8 ps in the base revision. At 1 GHz the exclusive-compare lane's
views ask 3.0 ps more hold at the lane's pins than the base lane's in the median, since a
rerouted net runs beside the lane's clock root; at 900 MHz the changed nets keep the clock's
spacing and the views differ by 0.03 ps in the median. The lane's ``rst_n`` asks 13.9 ps more at
900 MHz and 10.5 ps more at 1 GHz, since the patch adds a load to the lane's reset tree (runs 031
and 032). Setup, the reset bound and the port figures are the same in both.


Open items
==========

The README's table of targets against measured results shows which targets are met, which
are not yet measured and which are missed, with their figures. Any check that is still open
at sign-off is listed in signoff/pending with its best figure.
