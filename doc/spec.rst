========================================
As-of join probe engine specification
========================================

The engine answers as-of probes for a time-series database accelerator. Hosts stream
inserts, each a 64-bit key, a 64-bit timestamp and a 32-bit row ID, and probes, each a key,
a timestamp and a 16-bit tag. For each probe the engine returns the row ID of the latest
insert of that key whose timestamp is at or before the probe's, with the distance between
the two timestamps and a status that says whether the distance is within a programmable
tolerance. The engine keeps the eight latest inserts of up to 256 series (keys) at a time.

Four probe ports and four insert ports feed a distributor, which turns timestamps into
32-bit offsets within a window, hashes each key to one of four lanes and grants one probe
and one insert per lane per cycle. Each lane holds its share of the series and answers its
probes at a fixed depth. The top routes each result back to the port that sent its probe,
and holds the counters and a register block that a host reaches over a slow register ring.
Each result appears a constant 10 cycles after its probe was accepted, unless the probe had
to wait for its lane.

The chip carries four engines. The engine is built in ASAP7 for a 900 MHz core clock at the slow
corner (SS, 0.63 V, 100 C).

What the ports and registers show, and the outcome wherever two requests meet, is given in
*Interface*. This document explains how the design produces it.


Levels and names
================

The design is hardened at three levels. With the lane placed four times, the engine has
52,000 unique and 112,000 placed cells, and 56 SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 18 14

   * - level
     - module
     - placed
     - estimated cells
     - macros
   * - top
     - ``asof_engine``
     - once
     - 10,000 of its own
     - none of its own
   * - distributor
     - ``asof_dist``
     - once
     - 22,000
     - none
   * - lane
     - ``asof_lane``
     - four times
     - 20,000 each
     - 14 each

The top instantiates ``u_dist`` and ``u_lane0`` to ``u_lane3``, and holds the result
crossbar, the counters, the register block and the ring controller. Each module lives in a
file of its own name under ``rtl/``. Kit cells and macros appear only inside the wrappers
below, so that the rest of the RTL is plain SystemVerilog.

.. list-table::
   :header-rows: 1
   :widths: 18 40

   * - wrapper
     - contents
   * - ``asof_clock_gate``
     - one integrated clock gate (``ICGx1_ASAP7_75t_R``), with ports ``clk``, ``enable``,
       ``scan_en`` and ``gated_clk``
   * - ``asof_sync``
     - a two-flop synchronizer for one level signal, without reset
   * - ``asof_reset_sync``
     - a reset synchronizer that asserts asynchronously and releases after two flops,
       bypassed by ``test_mode``
   * - ``asof_tie_low``
     - one tie-low cell (``TIELOx1_ASAP7_75t_R``), kept through synthesis
   * - ``asof_dir_ram``
     - one ``fakeregfile_32x46`` (32 rows of 46 bits, one read and one write port)
   * - ``asof_run_ram``
     - one ``fakeregfile_128x64`` (128 rows of 64 bits)

Both macros read synchronously. Address and read enable are sampled on the rising edge of
``rclk`` and data follows 218 ps later (the kit gives typical timing only). A write takes
place on the rising edge of ``wclk`` with ``wen_in`` high. Both macro clocks are ``clk``,
and all write mask bits are tied high because each write stores a whole row. A read of the
row that is written on the same edge returns unknown data. The lane never uses such a read,
as described under `Visibility and forwarding`_.


Clocks, modes and targets
=========================

.. list-table::
   :header-rows: 1
   :widths: 14 26 26

   * - clock
     - functional mode ``func``
     - scan shift mode ``shift``
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns

Both modes use 30 ps of setup and 8 ps of hold uncertainty. Each level has its own
configuration for each mode, with the same clock names. The two clocks meet only in the
ring controller (see `Ring controller`_).

The targets below are the specification's limits, and sign-off checks them.

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - target
     - value
   * - result latency
     - at most 13 cycles, constant (10 planned)
   * - throughput
     - one probe and one insert per lane per cycle, 8,000 accepted requests per 1,000
       cycles of a lane-balanced stream, at least 7,920 measured
   * - cells
     - at most twice each level's estimate
   * - SLVT cells
     - at most 28% of the cells at every level
   * - starting utilization
     - lane 54%, distributor 52%, as defined under `Utilization`_
   * - channels between blocks
     - plain, at most 12 um wide
   * - routing layers
     - M1 to M6 in the partitions, M1 to M7 at the top
   * - static IR drop
     - 3% per rail in all, shared as 2% in a partition and 1% at the top


Normal operation
================

Pipeline
--------

We number the rising edges of ``clk`` from the one at which a port accepts a request (edge
0). A request then moves one stage an edge, and nothing stalls once the distributor has
granted it. The table is for a request that is granted in its first eligible cycle. A
request that waits for its lane keeps its place in the distributor and all later edges
move by the same number of cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 12 40 40

   * - edge
     - unit
     - probe
     - insert
   * - 0
     - distributor
     - port transfer into the two-entry skid buffer (stage A)
     - same
   * - 1
     - distributor
     - offset register (stage B) with ``ts - base`` in 64 bits, window flag, lane and set
     - same
   * - 2
     - distributor
     - round-robin grant and 4x4 crossbar into the ``lane<N>_probe_*`` registers. The
       cycle ending here is the grant cycle.
     - same, into ``lane<N>_insert_*``
   * - 3
     - lane
     - input register
     - input register, insert-copy directory address
   * - 4
     - lane
     - alignment register
     - insert-copy directory read. The insert loop runs until edge 5.
   * - 5
     - lane
     - probe-copy directory read
     - loop result registered (head array, set state, directory write data)
   * - 6
     - lane
     - key compare with forwarding, head array read, block choice
     - both directory copies written
   * - 7
     - lane
     - run-memory read
     - run-memory write of the entry
   * - 8
     - lane
     - entry compares with forwarding
     -
   * - 9
     - lane
     - latest entry, delta, tolerance, status, lane output register
     -
   * - 10
     - top
     - result crossbar and result port register
     -

A probe granted at once thus has its result at edge 10. The timing of results under
contention is stated in *Interface*, section Probes, inserts and results. The three spare
cycles that the latency target allows are kept for the distributor and the result
crossbar, in case placement shows a long path there. They are never spent on the insert
loop, because a stage in that loop would break back-to-back inserts to one series.

Key hash
--------

Each key is folded to seven bits by XOR. Bit ``h[i]`` is the XOR of the key bits ``key[j]``
with ``j mod 7 == i``. The lane is ``h[1:0]`` and the set within the lane is ``h[6:2]``.

.. list-table::
   :header-rows: 1
   :widths: 8 50

   * - bit
     - XOR of key bits
   * - ``h[0]``
     - 0, 7, 14, 21, 28, 35, 42, 49, 56, 63
   * - ``h[1]``
     - 1, 8, 15, 22, 29, 36, 43, 50, 57
   * - ``h[2]``
     - 2, 9, 16, 23, 30, 37, 44, 51, 58
   * - ``h[3]``
     - 3, 10, 17, 24, 31, 38, 45, 52, 59
   * - ``h[4]``
     - 4, 11, 18, 25, 32, 39, 46, 53, 60
   * - ``h[5]``
     - 5, 12, 19, 26, 33, 40, 47, 54, 61
   * - ``h[6]``
     - 6, 13, 20, 27, 34, 41, 48, 55, 62

For example, key 1 and key ``0x80`` both set only ``h[0]`` (bit 7 lies in the group of
bit 0) and go to lane 1, set 0. Key ``0x0000_0001_0000_0000`` sets only ``h[4]``
(32 mod 7 is 4), which gives lane 0, set 4. For key ``0x0123_4567_89AB_CDEF`` the groups
hold 7, 3, 4, 6, 4, 4 and 4 one bits, so ``h`` is ``7'b0000011``, lane 3, set 0.

Window and offsets
------------------

The lanes store 32-bit offsets from a 64-bit window base, which the top holds in its
register block. At edge 1 stage B computes ``ts - base`` in 64 bits. The request is outside
the window when ``ts < base`` or when the difference is ``2^32`` or more, and otherwise its
offset is the low 32 bits of the difference. With the base at ``0x0000_0001_0000_0000``, a
timestamp of ``0x0000_0001_0000_0100`` has offset ``0x100``, while
``0x0000_0000_FFFF_FFFF`` and ``0x0000_0002_0000_0000`` are both outside.

An insert outside the window is dropped and counted. A probe outside the window still goes
to the lane that its key hashes to, takes its slot there and returns ``OUT_OF_WINDOW``, so
that all results keep the constant latency. The base changes only while the engine is
drained, as described under `Register block`_.

Distributor
-----------

Each of the eight ports has a two-entry skid buffer (stage A) and one offset register
(stage B). A transfer at edge ``a`` lands in A. The oldest entry of A moves to B at the next
edge at which B is empty or leaving, which keeps each port's requests in order. B computes
offset, window flag, lane and set as it loads, and holds them unchanged while it waits.

**Eligibility.** The request in B during cycle ``c`` (from edge ``c`` to edge ``c + 1``)
arbitrates for its lane. A request accepted at edge ``a`` is therefore first eligible in
cycle ``a + 1``, and later only once all earlier requests of its port have left B. An
insert outside the window does not arbitrate. It leaves B at the end of that cycle and is
dropped.

**Grant.** Each lane has one round-robin arbiter for probes and one for inserts, in two
separate 4x4 crossbars. Each arbiter keeps a pointer ``p``, which is 0 after reset. In
every cycle it grants the first requesting port in the order ``p``, ``p + 1``, ``p + 2``,
``p + 3`` (mod 4). After a grant to port ``g`` the pointer becomes ``g + 1`` (mod 4), and
without a request it stays. The granted request is registered into the ``lane<N>_*``
outputs at edge ``c + 1``, and at the same edge B takes the next entry from A. A request
that is not granted stays in B.

For example, if ports 1 and 3 both hold a probe for lane 2 with the pointer at 0, port 1
is granted and the pointer moves to 2. If in the next cycle ports 0 and 3 request lane 2,
port 3 is granted (order 2, 3, 0, 1) and the pointer moves to 0.

**Ready.** Each port's ready comes from a register and is ANDed with the synchronized core
reset, which makes it fall as soon as ``rst_n`` falls. After each edge the register is 1 unless the
skid buffer then holds two entries, or ``cfg_hold`` was high before the edge, or the core
was in reset at the edge. A port whose request waits for its lane keeps accepting until its
skid buffer is full. In the example below ports 0 and 1 offer one probe a cycle. Their first
probes (P0 and Q0) are both for lane 2, with the pointer at 0, and the later ones go to
other lanes without contention.

.. list-table::
   :header-rows: 1
   :widths: 8 40 40

   * - edge
     - port 0
     - port 1
   * - 0
     - accepts P0 (lane 2)
     - accepts Q0 (lane 2)
   * - 1
     - P0 in B, accepts P1. P0 is granted in cycle 1.
     - Q0 in B, accepts Q1. Q0 loses in cycle 1.
   * - 2
     - P0 leaves, P1 in B, accepts P2
     - Q0 still in B, Q1 stays in A, accepts Q2. A is full, so ready falls.
   * - 3
     - P1 leaves, P2 in B, accepts P3
     - Q0 leaves (granted in cycle 2), Q1 moves to B. No transfer, because ready was low.
       Ready rises.

P0's result is valid after edge 10 and Q0's after edge 11.

**Events.** The distributor reports, one bit per port and cycle, probe and insert
transfers and dropped inserts, and a stall flag for each cycle in which some eligible
request was not granted. Its ``cfg_idle`` output is high when no probe or insert is held
anywhere in it, skid buffers included. All distributor outputs come straight from a
register, apart from the reset gating of the readies.

Lane structures
---------------

A lane holds 32 sets of ``W`` ways. ``W`` is the lane's parameter ``WAYS``, 2 by default
and accepted from 2 to 4. The top instantiates the lane without overriding it. Each way
holds one series, and a lane keeps up to 64 series at two ways.

.. list-table::
   :header-rows: 1
   :widths: 20 30 40

   * - structure
     - implementation at two ways
     - contents
   * - directory, insert copy
     - five ``asof_dir_ram``
     - per set, for each way, the key (64 bits) and the newer block's boundary (32 bits)
   * - directory, probe copy
     - five ``asof_dir_ram``
     - the same
   * - run memory
     - four ``asof_run_ram``
     - the entries, each an offset (32 bits) and a row ID (32 bits)
   * - head array
     - 64 entries of flops
     - per way the valid bit (1), head (3), fill count (4) and older block's boundary (32)
   * - set state
     - 32 entries of flops
     - per set the insertion order of its ways

**Directory.** The row address is the set. Each way needs 96 bits, so two ways take 192
bits of the 230 that five macros give. The unused 38 bits are written with zeros. The insert
copy is read by the insert loop and the probe copy by probes, and each insert writes both
copies on the same edge. Each copy therefore needs only one read port. A copy needs
``ceil(96 * W / 46)`` macros, which is 5 at two ways, 7 at three and 9 at four.

**Run memory.** A series keeps its eight latest entries in a ring of positions 0 to 7.
Positions 0 to 3 form block 0 and positions 4 to 7 form block 1. Macro ``e`` holds entry
``e`` of each block (position mod 4), at row ``{set[4:0], way, block}``, which is 7 bits at
two ways, and each row holds ``{offset[31:0], row[31:0]}``. So one read at one row address
gives the four entries of one block in parallel. At three or four ways the row address
grows to 8 bits and each entry uses two macros. The run memory then takes
``4 * ceil(64 * W / 128)`` macros, 4 at two ways and 8 at three or four. A lane therefore
has 14 macros at two ways, 22 at three and 26 at four.

**Head array.** One entry a way (``W * 32`` entries) holds the valid bit, the head (the next
position to write, 0 to 7), the fill count (0 to 8) and the older block's boundary. These
are flops, not macro rows, so that a reset or flush clears a series in one edge for both
inserts and probes, whatever the macros still hold.

**Set state.** Each set keeps the full order in which its ways were last inserted, one bit
for each pair of ways (``W * (W - 1) / 2`` bits, which is 1, 3 or 6). Bit ``(i, j)`` for ``i < j``
is 1 when way ``j`` was inserted after way ``i``. One bit suffices at two ways. At three ways
a single bit cannot tell which of the two older ways is the oldest, for example after
inserts to ways A, B, C and then A again.

Insert
------

An insert of key ``K`` with offset ``t`` and row ID ``r`` into set ``s`` works as follows.

1. **Way choice.** If a valid way of the set holds ``K``, that way is used (a hit). Otherwise
   the lowest-numbered invalid way is allocated, and if all ways are valid, the least
   recently inserted way is replaced and ``event_replace`` pulses. Either way, the chosen way
   becomes the most recently inserted in the set state.
2. **New series.** On an allocation or a replacement the way gets key ``K`` and valid 1. The
   entry is written at position 0, head becomes 1, fill becomes 1 and the newer boundary
   becomes ``t``. A replaced series is gone at once, and its old entries are never searched.
3. **Hit.** The entry ``(t, r)`` is written at position ``p``, the current head. Head becomes
   ``(p + 1) mod 8`` and fill becomes ``min(fill + 1, 8)``. If ``p`` is 0 or 4, the ring is
   entering a block, so the old newer boundary becomes the older boundary and ``t`` becomes
   the newer boundary.

A block's boundary is thus the offset of the first entry written since the ring last
entered it. The newer block is the one that holds the latest entry.

**Insert loop.** Within the one cycle from edge 4 to edge 5 the insert takes its set from
the insert-copy directory, merges the results of the two inserts granted just before it,
compares its key with all ways, picks the way and advances that way's head. The insert
granted one cycle earlier writes the directory one edge after this read, and the one
granted two cycles earlier writes it on the read edge itself, where the macro returns
unknown data. Both are therefore taken from their registered loop results, not from the
macro. This loop is the lane's tightest path, and we close it by restructuring rather than
by adding a stage:

* the key is compared with the macro data and with the two registered bypass keys in
  parallel, and the loop selects among the compare results rather than among the data
* both ways' next heads are computed a cycle early from the set index
* the insert-copy macros are placed with their pins facing the loop logic and the head
  array

The next tightest path runs from the run-memory read into the entry compares.

Probe
-----

A probe of key ``K`` with offset ``T`` in set ``s`` compares ``K`` with all ways of the
set, taking valid from the head array. Without a match the status is ``NO_SERIES``. For the
matching way, with head ``h`` and fill ``f``, the block choice uses these definitions:

* The last written position is ``(h + 7) mod 8``. Its block is the newer block ``nb``.
* ``n_before = ((h + 7) mod 8) mod 4 + 1`` entries of the newer block lie before the head,
  at positions ``nb*4`` to ``nb*4 + n_before - 1``.
* The older block (the other one) exists when ``f > n_before``. It then holds four entries.
* The wrapped positions ``nb*4 + n_before`` to ``nb*4 + 3`` are the newer block's positions
  at and after the head. They hold entries, the series' oldest, only when ``f == 8`` and
  ``n_before < 4``.

**Block choice.** The block choice is three-way and runs in parallel with the key compares
at edge 6. If ``T`` is at or above the newer boundary, we search the newer block's entries
before the head. Otherwise, if the older block exists and ``T`` is at or above the older
boundary, we search the whole older block. Otherwise we search the wrapped positions,
which may be none.

**Entry search.** Among the searched positions the entry compares pick the latest written
entry with ``offset <= T``. Later positions in ring order, ending at ``h - 1``, are later
writes. Equal offsets therefore go to the later insert. If no searched entry qualifies, the status
is ``BEFORE_HISTORY``.

**Status.** For a found entry, delta is ``T - offset``. The status is ``HIT`` when delta is
at or below the tolerance register and ``STALE`` otherwise, and both return the row ID and
delta. The other statuses return zero for both. A probe flagged outside the window returns
``OUT_OF_WINDOW`` without any search. The status codes are listed in *Interface*, section
Status codes.

**Worked example.** A new series takes inserts at offsets 10, 20, ..., 90. The first goes to
position 0 with newer boundary 10. The fifth (50) enters block 1, where the older boundary
becomes 10 and the newer becomes 50. The ninth (90) enters block 0 again. The older
boundary becomes 50 and the newer 90, and the entry at 10 is overwritten.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 8 8 8 8 8 8

   * - position
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - offset
     - 90
     - 20
     - 30
     - 40
     - 50
     - 60
     - 70
     - 80

Now ``h = 1`` and ``f = 8``. The last written position is 0, so the newer block is block 0
with ``n_before = 1`` (position 0). The older block exists (8 > 1) and is block 1 with
boundary 50. The wrapped positions are 1 to 3. Probes then give:

.. list-table::
   :header-rows: 1
   :widths: 8 30 16 10

   * - ``T``
     - searched
     - entry
     - delta
   * - 95
     - newer block before head (``T >= 90``)
     - 90
     - 5
   * - 65
     - older block (``50 <= T < 90``)
     - 60
     - 5
   * - 50
     - older block
     - 50
     - 0
   * - 25
     - wrapped positions (``T < 50``)
     - 20
     - 5
   * - 15
     - wrapped positions
     - none, ``BEFORE_HISTORY``
     - 0

The probe at 25 is the reason for the three-way choice. With only two blocks to choose from,
it would read block 1 and miss the entry at 20, which is one of the eight latest.

Visibility and forwarding
-------------------------

A probe sees the inserts to its lane that were granted in its grant cycle or earlier,
and none granted later (*Interface*, section Requests that meet). Each structure is read
at a fixed edge, and where an insert's write has not landed by then, or lands on the read
edge itself, the probe takes the insert's data from a forwarding path instead. For a probe
and an insert granted in the same cycle, counted in the probe's edges:

.. list-table::
   :header-rows: 1
   :widths: 18 14 50

   * - structure
     - probe reads
     - inserts taken by forwarding
   * - probe-copy directory
     - edge 5
     - the same-cycle insert (writes at edge 6) and the one granted a cycle earlier (writes
       at edge 5, the read edge). Earlier inserts are in the macro.
   * - head array
     - between edges 5 and 6
     - none. The same-cycle insert's update lands at edge 5 and the next insert's at edge 6.
   * - run memory
     - edge 7
     - the same-cycle insert, which writes its entry at edge 7. The one granted a cycle
       earlier wrote at edge 6.

Inserts granted after the probe write each structure after the probe has read it, so
they are never seen. Because the lane takes one insert a cycle and forwards exactly the
inserts whose writes are not yet readable, a series can take an insert every cycle while
probes to it stay exact.

Top
---

**Result crossbar.** Each lane's result carries the two-bit number of the probe port it came
from. The crossbar sends it to ``result<P>_*`` and registers it at edge 10. Two lanes never
carry the same port in one cycle, because each port had at most one probe granted per cycle
and all probes take the same number of cycles from their grant. The result ports are zero
whenever their valid is low.

**Counters.** Ten counters of 48 bits count transfers, results by status, dropped inserts,
replacements and stall cycles. They wrap, and a core reset clears them. The list and the
snapshot read are in *Interface*, section Counters.

.. _Register block:

**Register block.** The ring controller's core side drives a register bus in ``clk``. A
read returns its value without disturbing traffic. Each write, whatever the register,
goes through stop and drain:

1. The block raises ``cfg_hold``, and all probe and insert readies fall at the next edge.
2. It waits for ``cfg_idle``, and then for a fixed number of cycles that covers the lane
   pipeline and the result register, so that each probe accepted before the readies fell
   has produced its result.
3. It applies the write. A low-half window base write loads the base and pulses
   ``cfg_flush`` to all four lanes. A tolerance write loads the tolerance. A lane control write
   with FLUSH set pulses that lane's ``cfg_flush``, and drives ``cfg_control_we`` and
   ``cfg_control_wdata`` to it.
4. It releases ``cfg_hold`` and returns the response.

We do this for all writes, not only the base, because otherwise a probe in flight could
meet a tolerance or compare mode that changed between two of its stages. With stop and
drain, each probe is answered wholly with the settings in force when it was accepted.
Writes are rare, and a drain costs a few tens of cycles.

**Window base.** The base is 64 bits but the register bus is 32. A write to the high half
only stages it, and a write to the low half loads ``{staged high half, low half}`` as the new
base and flushes all lanes. So a base move that crosses a ``2^32`` boundary takes effect
once, with one flush. The flush is needed because held offsets belong to the old base, and
entries before a new base cannot be expressed at all. A base move therefore starts a new
window with an empty store, and the host is expected to move the base between join windows.

Ring controller
---------------

The ring connects the four engines of the chip and the host in one loop, one 64-bit flit a
``ring_clk`` cycle. Each engine's node registers the flits it passes on, and a flit spends
one cycle in each node. A request carries a hop count that each node it passes decrements,
and the node that sees it at zero takes it. Engines thus need no strap pins for an address.
The flit format and the node's rules are given in *Interface*, section Register ring.

We keep one request outstanding per engine. The core side then needs one request register
and one response register, and a second request can be answered BUSY on the spot. Flits that
pass the node, and answers that the node can give at once (BUSY, RESET, ADDRESS_ERROR),
always take the slot of the flit that arrived. A response that needs the core side is held
until a cycle in which nothing arrives, and goes out in that empty slot. Holding it is what
keeps a passing flit and a finished response from needing the same output slot.

**Crossing.** The ring side and the core side use a four-phase handshake:

1. The ring side holds the request flit in ``ring_clk`` registers and raises ``req``.
2. The core side synchronizes ``req``, copies the request, performs the access (with stop
   and drain for a write), holds the response data in a ``clk`` register and raises ``ack``.
3. The ring side synchronizes ``ack``, captures the response and drops ``req``.
4. The core side drops ``ack`` when it sees ``req`` low.
5. The ring side is idle again once it sees ``ack`` low.

Data crosses only while ``req`` and ``ack`` hold it stable, so only the two handshake lines
and the core's reset state need synchronizers.


Special cases
=============

Flush and base change
---------------------

A flush clears all valid bits of the lane's head array and its set state in one edge. The
macros are not cleared, because each read of a series is qualified by its valid bit. After
a flush all probes of that lane return ``NO_SERIES`` until its series is inserted again,
and the set fills from way 0 again. Since writes stop and drain, a flush sees all inserts
accepted before its write, and none accepted after it. A window base write flushes all four
lanes, and a core reset has the same effect on the lanes.

Inserts of one series on several ports
--------------------------------------

A lane applies the inserts of a series in grant order, which is the order that the
visibility rule and the block boundaries follow. Two inserts of one series that arrive on
different ports can be granted in either order, whatever their order of acceptance, because
each port's queue and the round-robin pointer decide. A series that needs its timestamps
kept in order must therefore use one insert port. One port keeps order, and still gives the
series an insert every cycle. When a series does use two ports and the grant order leaves
its timestamps decreasing, the next section applies. The outcome is given in *Interface*,
section Requests that meet.

Decreasing timestamps
---------------------

Timestamps of one series should not decrease, but they may. The engine then promises less:
a returned row is an entry that the series still holds with an offset at or below ``T``, or
the probe misses. Other series are never affected. The algorithm above is still followed
exactly, and the reference model implements the same algorithm. The testbench therefore
compares results exactly in all cases. For example, after inserts at 100 and then 50 to a new series
(fill 2, ``n_before`` 2), a probe at 60 finds ``T`` below the newer boundary, no older
block and no wrapped positions, and returns ``BEFORE_HISTORY`` although 50 is held.

Resets
------

The inputs ``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and may change at any
time. Each passes through a reset synchronizer in its own domain (``u_core_reset_sync`` on
``clk`` and ``u_ring_reset_sync`` on ``ring_clk``). A third synchronizer on ``ring_clk``,
``u_core_state_sync``, fed by ``rst_n``, tells the ring side that the core is in reset.
All three assert asynchronously and release on their second edge. All other flops have a
synchronous reset from its domain's synchronizer output, because no ASAP7 scan flop has an
asynchronous reset. The partitions receive the synchronized core reset on their ``rst_n``
port. Wide data registers have no reset. Their contents do not matter while the valid bits
beside them are clear.

**Core reset alone** drops all probes and inserts in flight. It clears all valid bits,
heads, set state, arbiter pointers, counters and registers, and holds all readies and result
valids low from the moment ``rst_n`` falls. The ring side sees the core's state through
``u_core_state_sync``. A request that is pending there, meaning ``req`` is raised and the
response not yet captured, is answered with status RESET and ``req`` is dropped. That answer
leaves like any finished response, in the first empty slot. A request that arrives during
the reset is answered RESET at once. After its reset the core side
accepts a new request only once it has seen ``req`` low, so no request is ever carried out
twice.

**Ring reset alone** clears the ring controller's ring side. While in reset the node passes
nothing on and ignores what arrives. A flit in flight is lost and the host times out. An
access already on the core side completes there, and its response is discarded. The ``ack``
synchronizer has no reset. After the ring reset the ring side therefore takes a request only once
it sees ``ack`` low, and a request for this engine that arrives before then is answered
BUSY. Probes, inserts, results and register values are not affected.

**Both resets** together do all of the above. The order in which they release does not
matter.

**Minimum length.** Each reset must be held for the minimum length given in *Interface*,
section Resets, which is 80 ns (16 ``ring_clk`` cycles, 72 ``clk`` cycles). We chose it to
cover the slowest thing that a reset has to outlast:

* In the core domain all valid bits are reset synchronously, so the 10-stage pipeline is
  empty after the first ``clk`` edge inside the reset, and the synchronizer releases two
  edges after ``rst_n`` rises.
* After a core reset the ring side answers a pending request and drops ``req`` within one
  ``ring_clk`` cycle. The ``ack`` register is cleared, and the ring side's ``ack``
  synchronizer shows that within three ``ring_clk`` cycles. The core side's ``req``
  synchronizer shows ``req`` low within three ``clk`` cycles. All of this ends within about
  25 ns.
* A ring reset alone is the longest case. A write that the core side has just taken must
  still drain the distributor (at most 12 queued requests for one lane arbiter, three a
  port) and the 10-stage pipeline before it completes, which takes about 30 ``clk`` cycles
  (33 ns). Its
  ``ack`` then falls within two ``clk`` cycles, because ``req`` is already low, and the ring
  side's ``ack`` synchronizer shows it within three ``ring_clk`` cycles (15 ns). The total is
  about 50 ns.

So with 80 ns all synchronizers in both domains holds its reset value when the reset ends,
and the first request after a ring reset of that length is served normally. A shorter reset
is not supported. The first request after it may be answered BUSY.


Exclusive compare (pending revision)
====================================

Host software may need to skip entries whose timestamp equals the probe's, for self-joins.
Approval is pending at netlist freeze, and both revisions ship. The base revision compares
inclusively. The revision with the change, made as a functional ECO on the frozen base
database, adds one register bit per lane (bit 1 of ``LANE_CONTROL``, reset to inclusive)
that makes the lane compare exclusively.

In exclusive mode the entry compares become ``offset < T``, and both block-choice compares
become strict (``T > newer boundary`` and ``T > older boundary``). All of them must change
together. A block's boundary is the offset of its first entry, so when ``T`` equals a
boundary, every entry of that block is at or above ``T`` (in a series whose timestamps do
not decrease) and the exclusive answer lies in the block searched before it. In the worked example above with ``T = 90``, an inclusive block
choice would search position 0 alone, the strict entry compare would reject 90, and the
probe would return ``BEFORE_HISTORY`` instead of 80 from the older block. With both compare
kinds strict it searches the older block and returns 80 with delta 10. The key compares and
the tolerance compare do not change.

To make the ECO small, the base RTL already builds each ``offset <= T`` and
``T >= boundary`` compare as ``strict | (equal & ~compare_exclusive)``. The net
``compare_exclusive`` is one per lane, driven by the kept tie-low cell ``u_exclusive_tie``
and read back on ``cfg_control_rdata``. The ECO adds one flop with its write enable from
``cfg_control_we`` and data from ``cfg_control_wdata``, and moves ``compare_exclusive`` from
the tie cell to the flop. The flop joins an existing clock leaf and an existing scan chain.
Macros, clock tree and power grid stay frozen, and at most 200 cells a lane are added or
moved, which is the specification's limit, counted from the databases.

A lane control write stops and drains like any other write, so no probe can see the mode
change between its block choice at edge 6 and its entry compares at edge 8.


Scan and clock gating
=====================

The design is full scan. Each partition has two chains (``scan_in[1:0]``,
``scan_out[1:0]``) and the top has nine. The RTL declares the scan ports and ties each
partition's ``scan_out`` low, and the flow replaces the flops and stitches the chains.

.. list-table::
   :header-rows: 1
   :widths: 10 50

   * - top chain
     - path
   * - 0
     - ``scan_in[0]``, distributor chain 0, lane 0 chain 0, ``scan_out[0]``
   * - 1
     - ``scan_in[1]``, distributor chain 1, lane 0 chain 1, ``scan_out[1]``
   * - ``2n + c`` (n = 1 to 3, c = 0 or 1)
     - ``scan_in[2n+c]``, lane ``n`` chain ``c``, ``scan_out[2n+c]``
   * - 8
     - ``scan_in[8]``, the top's ``ring_clk`` flops, ``scan_out[8]``

The flow adds the top's own ``clk`` flops to chains 2 to 7, which are the shorter ones,
because chains 0 and 1 already carry the distributor and lane 0. Chain 8 is kept for the
``ring_clk`` flops so that no chain mixes clocks. In shift mode ``scan_en`` is high and both
clocks run at 10 ns. ``test_mode`` only makes each reset synchronizer pass its raw reset, so
that the tester controls resets directly.

Clock gates are instances of ``asof_clock_gate`` where a register group has a clear enable:
groups of head-array entries, the lane's pipeline data registers (enabled by their stage
valid), the distributor's stage registers and the counters. There are tens of gates in each
partition, not hundreds. The test enable of each gate takes ``scan_en``, which lets all
flops shift.


Floorplan
=========

The floorplan follows the data flow from west to east. The first cut below comes from the
cell estimates in `Levels and names`_. The first synthesis replaces them with measured cell
area, and the sizes are then recomputed from the same rules.

Top outline
-----------

The top is a 3:2 rectangle with its long side north to south, about 170 um wide and 255 um
tall. From west to east it holds the distributor column, the four lanes stacked north to
south (lane 0 at the north), and a column for the result crossbar and counters. The ring
controller, the register block and the clock and scan entry sit in a strip along the north
edge. The top's own cells live only in the east column and the north strip. Channels between
blocks are plain (no cells of their own beyond buffers the router adds) and at most 12 um
wide.

.. code-block:: text

                     north: ring, clocks, resets, scan
          +------------------------------------------------+
          |       ring controller, register block          |
          | +------+ +-----------------------------+ +---+ |
   probes | |      | |           lane 0            | |   | |
          | |      | +-----------------------------+ |   | |
          | | dist | |           lane 1            | |res| |  results
          | |      | +-----------------------------+ |   | |
          | |      | |           lane 2            | |   | |
   inserts| |      | +-----------------------------+ |   | |
          | |      | |           lane 3            | |   | |
          | +------+ +-----------------------------+ +---+ |
          +------------------------------------------------+

Here ``dist`` is the distributor and ``res`` the result crossbar and counters.

Lanes are placed R0 or MX. Each lane's west pins face the distributor's output pins for that
lane, and its east pins face the result column.

The four probe ports occupy the northern half of the west edge and the four insert ports the
southern half, each port's bits together. The distributor selects each lane's probe beside
the probe ports, so one selected probe bus crosses the distributor's middle for each of the
two southern lanes, and one insert bus for each of the two northern lanes. That halves the
wires across the middle compared with carrying every port to every lane.

Lane
----

Data enters a lane on the west and results leave on the east. The ``fakeregfile`` macros
have all pins on their west edge in R0 and obstruct M1 to M4. They stand in three groups:

* the insert-copy directory macros, with their pins facing the insert loop logic and the
  head array, which sit together in the western part of the lane
* the probe-copy directory macros, beside the probe path
* the run-memory macros toward the east, with their pins facing the entry compare logic

Macros are placed R0 (pins west) or MY (pins east), whichever makes their pins face the logic
of their group. In a lane 54 um tall, a column holds three directory macros (50.4 um) or
one run-memory macro (33.6 um). Each directory group therefore takes two columns and the run
memory four, about 58 um of the lane's 124 um width before keep-out halos.

Macro inputs need hold buffers (50 ps of hold at each corner). To keep their number down,
the run-memory write masks are tied, and the macro clock pins are connected to the register
clock tree after clock tree synthesis. The remaining hold buffers count in the lane's cells
and area.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 50

   * - level
     - edge
     - pins
   * - top
     - west
     - probe ports (north half) and insert ports (south half), readies included
   * - top
     - east
     - result ports
   * - top
     - north
     - ring ports, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, scan and test ports
   * - distributor
     - west
     - probe and insert ports, in the same order as the top's west edge
   * - distributor
     - east
     - ``lane<N>_*``, each lane's group facing that lane
   * - distributor
     - north
     - clock, reset, scan, ``cfg_*`` and ``event_*``
   * - lane
     - west
     - probe and insert inputs
   * - lane
     - east
     - results, ``cfg_*``, ``event_replace``, clock, reset and scan

Pins on west and east edges use the horizontal layers M4 and M6, and pins on the north edge
the vertical layer M5. Partitions route on M1 to M6 and the top on M1 to M7.

Clock distribution
------------------

``clk`` and ``ring_clk`` enter at the north edge. The top's ``clk`` tree drives the clock
pins of the distributor and the four lanes and the top's own registers in the east column
and the north strip. Each partition builds its own tree from its clock pin, and the top's
tree is balanced against the insertion delay that each partition's timing view reports, so
that paths from the distributor's output registers to a lane's input registers see little
skew. Inside a lane the macro clock pins join the register tree after clock tree synthesis.
``ring_clk`` drives only the ring side of the ring controller in the north strip, and its
tree is small. Clock gates sit at the root of the register groups they enable.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. Cells take power from M1 and M2 rails. In the
partitions, vertical M5 straps cross the macros' M4 power pins and connect to them, and M6
straps run horizontally above. At the top, vertical M7 straps connect the partitions' M6
straps and the top's own rails. Static IR drop is shared as 2% of the supply inside a
partition and 1% at the top, so that the two add up to at most 3% per rail. The macros count
as 1.5 mW for each ``fakeregfile_128x64`` and 0.6 mW for each ``fakeregfile_32x46``, which
is 12 mW a lane.

Sizes and margins
-----------------

The macro footprints are taken from their LEF views, 6.08 x 16.8 um (102.1 um2) for
``fakeregfile_32x46`` and 8.36 x 33.6 um (280.9 um2) for ``fakeregfile_128x64``. A lane's
14 macros cover 2,145 um2. For cells we assume about 0.123 um2 a cell on average, scan flops
included, which is about 8.4 placement sites of 0.054 x 0.27 um. Channels are taken as 4 um
across and about 3.3 um between lanes. All of these are first-cut figures from the estimates,
and the first synthesis replaces the cell area with the measured one.

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 16 36

   * - block
     - cell area
     - utilization
     - size
     - derivation
   * - lane, first cut
     - 2,460 um2
     - 54%
     - about 124 x 54 um
     - 20,000 cells. 2,460 / 0.54 = 4,555 um2 for cells plus 2,145 um2 of macros, on 200
       rows of 0.27 um.
   * - distributor, first cut
     - 2,706 um2
     - 52%
     - about 23 x 226 um
     - 22,000 cells. 2,706 / 0.52 = 5,204 um2, at the full height of the lane stack.
   * - lane stack
     - 
     - 
     - about 124 x 226 um
     - four lanes of 54 um and three channels of about 3.3 um
   * - top, first cut
     - 1,230 um2 of its own
     - about 16%
     - about 170 x 255 um
     - 3:2. Across, 23 + 4 + 124 + 4 um and an east column of 15 um. Down, a north strip of
       25 um, a 4 um channel and the 226 um stack. The top's cells use the east column and
       the north strip (7,640 um2).
   * - lane, measured
     - not yet measured
     - 
     - 
     - the runs table, first synthesis
   * - distributor, measured
     - not yet measured
     - 
     - 
     - the runs table, first synthesis

**Pins.** The top's west edge carries 1,232 pins (584 for probes, 648 for inserts) and the
distributor's west edge the same, along about 226 um. With one pin every four M4 tracks and
every three M6 tracks (0.192 um on each layer), 226 um gives 1,177 places on each layer,
2,354 in all. The pins fill about half of them. The east edge carries 336 result pins on
255 um, and the north edge 154 pins (130 ring, 24 clock, reset, scan and test) on 170 um. A
lane's west edge takes 255 data inputs on 54 um, against 562 places on M4 and M6.

**Wires across the distributor's middle.** A selected probe bus is 121 bits (key, offset,
set, tag, port, outside flag and valid) and an insert bus 134 bits (key, offset, set, row ID
and valid). Two probe buses go south and two insert buses go north, which is 510 wires. With
the window base and a few control nets, about 580 vertical wires cross the middle. The
23 um column has about 639 M3 tracks (0.036 um) and 479 M5 tracks (0.048 um), 1,118 in all,
so the crossing uses about half, leaving the rest for local wiring and the M5 power straps.

**Macro area.** The 56 macros of the four lanes cover 8,580 um2, about a fifth of the top's
43,350 um2.

Utilization
-----------

Starting utilization, as the specification uses it, is the cell area of the synthesized,
scan-inserted netlist (without tap, fill or decap cells) over the core area less the macro
footprints. The project measures it with its own script at every floorplan. Note that
sign-off's ``utilisation_pct`` counts macros and taps as well. The same first-cut lane
reads about 69% there ((2,460 + 2,145) / 6,696, plus taps).

Partition port budgets
----------------------

Each partition's constraints split each path that crosses its boundary between the
partition, the channel and the level above. Budgets count from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18

   * - partition
     - interface
     - inside the partition
     - outside it
   * - distributor
     - probe and insert inputs, ready outputs
     - from the constraints
     - from the constraints
   * - distributor
     - ``lane<N>_*`` outputs
     - from the constraints
     - from the constraints
   * - distributor
     - ``cfg_*`` inputs, ``cfg_idle`` and ``event_*`` outputs
     - from the constraints
     - from the constraints
   * - lane
     - probe and insert inputs
     - from the constraints
     - from the constraints
   * - lane
     - result, ``event_replace`` and ``cfg_control_rdata`` outputs
     - from the constraints
     - from the constraints
   * - lane
     - ``cfg_*`` inputs
     - from the constraints
     - from the constraints

The top's own port budgets are listed in *Integration notes*, section Port timing.


Verification
============

A reference model in SystemVerilog computes each result from the sequence of granted probes
and inserts, by the algorithm in this document. It models the arbiters exactly and
thus knows each request's grant cycle from what the ports saw. The top-level testbench is written from
*Interface* and checks latency, per-port order, insert visibility, resets and the ring on
both revisions. Its workload run measures throughput on a lane-balanced stream and gives the
activity for power. Partitions are tested where they stand in the top. Two small Murphi
models check the ring's messages and the lane's insert and probe pipeline with its bypasses
(``make model``). The tests that cover each review finding are listed in *Design review*.
