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

Two revisions ship. The base revision compares inclusively, and the revision with the
exclusive compare adds one register bit per lane through a functional ECO. Macros, clock
tree and power grid are the same in both. Both have the same footprint, pins and power
connections, and the chip can take either without changing its floorplan.


Hand-off views
==============

The Makefile builds the views below from a clean checkout, for both revisions. The README
names the target.

.. list-table::
   :header-rows: 1
   :widths: 18 50

   * - view
     - contents
   * - GDS
     - ``asof_engine`` with the partitions merged in, and each partition alone
   * - LEF
     - abstract of ``asof_engine`` for the chip, and of each partition for the top
   * - Liberty
     - timing view of ``asof_engine`` and of each partition, one file per corner: slow (SS,
       0.63 V, 100 C), typical and fast, as the kit defines them
   * - netlist
     - Verilog of each level after routing, partitions as instances in the top
   * - SPEF
     - extracted parasitics of each level, one file per corner
   * - SDC
     - constraints of each level, one file per mode (``func`` and ``shift``)

The ``fakeregfile`` macros come with typical timing only. Each arc that passes through a
macro in the lane's slow and fast views therefore rests on typical macro timing, and the
figures derived from those arcs are estimates. Each timing view is written in a session with
only its own corner loaded, to avoid a view taking another corner's clock-to-output.

The top's timing view covers only paths that reach its ports. Paths inside the partitions
are signed off in the partitions. A flat timing run with every level's netlist and SPEF
is the check of choice where the chip needs more than the views give.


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
     - 500 ps
     - 500 ps
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``result*`` and the rest
     - 500 ps
     - 445 ps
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
     - 1.111 ns (900 MHz)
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
asserted at any time and are synchronized inside the engine. The chip needs no
synchronizer of its own. Each must be held low for at least the minimum reset length given
in *Interface*, section Resets, alone or together. What each reset does alone is described
in the same section. A ring reset leaves the registers as they were, so the chip can recover
a hung ring without losing the engine's settings.

Each reset's assertion is bounded from its port alone. Once ``rst_n`` falls, every ready and
result output is low within 666 ps (the 1.111 ns cycle less the 445 ps output budget), and every
core register has the reset at its D input within 1.111 ns, so it resets at the next ``clk``
edge after that. ``ring_rst_n`` has the same bound of one ``ring_clk`` cycle (5 ns). These
bounds count from the clock's edge without the tree's latency, and the release of each reset
goes through its synchronizers, so the chip needs no timing of its own on either reset.


Scan and test
=============

The engine has nine scan chains, shifted at 10 ns on both clocks with ``scan_en`` high.

.. list-table::
   :header-rows: 1
   :widths: 10 12 50

   * - chain
     - clock
     - contents
   * - 0, 1
     - ``clk``
     - one chain of the distributor, then one chain of lane 0
   * - 2 to 7
     - ``clk``
     - one chain of lane 1, 2 or 3 each, with the top's own ``clk`` flops
   * - 8
     - ``ring_clk``
     - the top's ``ring_clk`` flops

``test_mode`` makes each reset synchronizer pass its raw reset, and the tester then drives
the resets directly. In functional mode ``scan_en`` and ``test_mode`` must both be 0. The clock
gates take ``scan_en`` on their test enable, and all flops shift.


Register ring across four engines
=================================

The four engines of the chip and the host form one loop. The host's output drives engine
0's ``ring_in_*``, each engine's ``ring_out_*`` drives the next engine's ``ring_in_*``, and
engine 3's ``ring_out_*`` returns to the host. Each engine's ``ring_clk`` and
``ring_rst_n`` come from the chip.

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
  time-out.
* A response carries hop count 0 and the request's address, but no engine number. With
  requests outstanding at several engines, the host tells responses apart by address and
  order, or keeps one request outstanding on the ring at a time.

The ring port budgets above are set for each engine alone. Two engines wired directly to each
other are timed with the actual arcs of their Liberty views plus the wire and the
``ring_clk`` skew between them, because the two 2.25 ns budgets alone add up to more than the
cycle leaves. ``ring_out_*`` comes straight from a register.


Power
=====

The supply nets are ``VDD`` and ``VSS``. Cells take power from M1 and M2 rails, the
partitions have M5 and M6 straps, and the top has M7 straps, which are where the chip's grid
connects. The static IR-drop limit of 3% per rail is shared as 2% inside a partition and 1%
at the top, measured from the top's M7 straps. The chip's own drop above M7 comes on top
of it. The macro power assumed in that analysis is 1.5 mW for each ``fakeregfile_128x64``
and 0.6 mW for each ``fakeregfile_32x46``, which is 20.4 mW a lane and 81.6 mW an engine. The
engine's total power comes from the testbench's workload run and is listed in the README.


Open items
==========

The README's table of targets against measured results shows which targets are met, which
are not yet measured and which are missed, with their figures. Any check that is still open
at sign-off is listed in signoff/pending with its best figure.
