========================================
As-of join probe engine specification
========================================

The engine answers as-of probes for a time-series database accelerator. Hosts stream
inserts, each a 64-bit key, a 64-bit timestamp and a 32-bit row ID, and probes, each a key,
a timestamp and a 16-bit tag. For each probe the engine returns the row ID of the latest
insert of that key whose timestamp is at or before the probe's, with the distance between
the two timestamps and a status that says whether the distance is within a programmable
tolerance. The engine keeps the eight latest inserts of up to 384 series (keys) at a time.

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

The design is hardened at three levels. The plan estimated 52,000 unique and 112,000 placed
cells. As built, with three ways per set and 88 register-file macros, the engine synthesizes
to 36,809 unique and 87,149 instantiated cells and places 123,821, of which 103,530 are
neither hold, clock nor tie cells (*Sizes and margins* gives the counts by level and the
reasons).

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 18 18 14

   * - level
     - module
     - placed
     - planned cells
     - synthesized, placed
     - macros
   * - top
     - ``asof_engine``
     - once
     - 10,000 of its own
     - 5,279, 9,288
     - none of its own
   * - distributor
     - ``asof_dist``
     - once
     - 22,000
     - 14,750, 21,621
     - none
   * - lane
     - ``asof_lane``
     - four times
     - 20,000 each
     - 16,780, 23,228 each
     - 22 each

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

A lane holds 32 sets of ``W`` ways, and each way holds one series. ``W`` is the lane's
parameter ``WAYS``, which accepts 2 to 4. The lane is built with three ways, its default,
and the top instantiates it without overriding the parameter. A lane therefore keeps up to
96 series and the engine 384. We chose three because its lane comes nearest the 20,000
placed cells that the specification sets for a lane (*Run 003: ways per set*). The four-way
derivative builds the same lane at four ways (`Four-way derivative`_).

.. list-table::
   :header-rows: 1
   :widths: 20 30 40

   * - structure
     - implementation at three ways
     - contents
   * - directory, insert copy
     - seven ``asof_dir_ram``
     - per set, for each way, the key (64 bits) and the newer block's boundary (32 bits)
   * - directory, probe copy
     - seven ``asof_dir_ram``
     - the same
   * - run memory
     - eight ``asof_run_ram`` in two banks of four
     - the entries, each an offset (32 bits) and a row ID (32 bits)
   * - head array
     - 96 entries of flops
     - per way the valid bit (1), head (3), fill count (4) and older block's boundary (32)
   * - set state
     - 32 entries of 3 flops
     - per set the insertion order of its ways

**Directory.** The row address is the set. Each way needs 96 bits, so three ways take 288
bits of the 322 that seven macros give, and the 34 bits left over are written with zeros.
The insert copy is read by the insert loop and the probe copy by probes, and each insert
writes both copies on the same edge. Each copy therefore needs only one read port. A copy
needs ``ceil(96 * W / 46)`` macros, which is 5 at two ways, 7 at three and 9 at four.

**Run memory.** A series keeps its eight latest entries in a ring of positions 0 to 7.
Positions 0 to 3 form block 0 and positions 4 to 7 form block 1. A bank of four macros
holds two ways, and macro ``e`` of a bank holds entry ``e`` of each block (position mod 4)
at row ``{set[4:0], way[0], block}``. Each row holds ``{offset[31:0], row[31:0]}``, so one
read at one row address gives the four entries of one block in parallel. At three ways the
bank is ``way[1]``, and the second bank uses only the rows of way 2. Only the addressed
bank is read. Its number is registered with the read, and it selects the bank's data after
the macros. The run memory takes ``4 * ceil(W / 2)`` macros, 4 at two ways and 8 at three
or four. A lane therefore has 14 macros at two ways, 22 at three and 26 at four.

**Head array.** One entry a way (``W * 32`` entries) holds the valid bit, the head (the next
position to write, 0 to 7), the fill count (0 to 8) and the older block's boundary. These
are flops, not macro rows, so that a reset or flush clears a series in one edge for both
inserts and probes, whatever the macros still hold.

**Set state.** Each set keeps the full order in which its ways were last inserted, one bit
for each pair of ways (``W * (W - 1) / 2`` bits, which is 3 at three ways). Bit ``(i, j)``
for ``i < j`` is 1 when way ``j`` was inserted after way ``i``. The least recently inserted
way is the one that every other way was inserted after. For example, after inserts to ways
0, 1 and 2 in that order all three bits are 1. A further insert to way 0 clears bits
``(0, 1)`` and ``(0, 2)``, which leaves way 1 as the least recently inserted. A single bit a
set, as at two ways, could not tell ways 1 and 2 apart here.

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
* every way's next head is computed a cycle early from the set index
* the insert-copy macros are placed with their pins facing the loop logic and the head
  array

At three ways the loop compares three keys in its cycle, and it still closed at trial
placement without a stage (*Design review*, the row on three ways). The next tightest path
runs from the run-memory read, through the bank select, into the entry compares.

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
replacements and stall cycles. They wrap, and a core reset clears them. Each cycle's
increments are registered first, and each counter is kept as two 24-bit halves with the
carry between them registered, which keeps a 48-bit add out of the cycle. The value is
therefore the high half plus the pending carry, above the low half. A read captures both
halves and the carry on one edge and adds them, so it returns an exact count, taken a
little after the events. The list, the lag and the snapshot read are in *Interface*,
section Counters.

.. _Register block:

**Register block.** The ring controller's core side drives a register bus in ``clk``. A
read spends one extra ``clk`` cycle on the core side, in which the counter halves are
captured, and never stops traffic. A write to an unmapped or read-only address is answered
ADDRESS_ERROR without stop and drain. Every other write, whatever the register, goes
through stop and drain:

1. The block raises ``cfg_hold``, and all probe and insert readies fall at the next edge.
2. It waits one cycle, then waits for ``cfg_idle``, and then waits 10 more cycles, which
   cover the lane stages and the result register.
3. On one edge it applies the write and drops ``cfg_hold``, and raises the strobes of the
   write for one cycle. A low-half window base write loads the base and pulses
   ``cfg_flush`` to all four lanes. A tolerance write loads the tolerance. A lane control
   write pulses that lane's ``cfg_control_we`` with ``cfg_control_wdata``, and its
   ``cfg_flush`` as well when FLUSH is set.
4. It returns the response.

A write therefore takes effect at least 14 edges after the last grant cycle of the drained
requests, while the last of their results is registered at that grant cycle plus 9. Each
lane registers ``cfg_tolerance`` at its input, so a tolerance change reaches the status
compare one ``clk`` later, which is still inside the drain, before any new request is
accepted.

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
pass the node, and answers that the node can give at once (BUSY, RESET, and ADDRESS_ERROR to a
reserved opcode),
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
heads, set state, arbiter pointers, counters and registers, and holds all readies and
result valids low from the moment ``rst_n`` falls. The ring side sees the core's state
through ``u_core_state_sync``. A request that is pending there, meaning ``req`` is raised
and the response not yet captured, is answered with status RESET and ``req`` is dropped. If
the core's reset and its ``ack`` are seen on the same ``ring_clk`` edge, RESET wins. The
RESET answer is held like any finished response and leaves in the first empty slot. A
request that arrives during the reset is answered RESET at once. A RESET answer means that
nothing of the access survives, because a write that was applied before the reset is
undone by it. After its reset the core side accepts a new request only once it has seen
``req`` low, so no request is ever carried out twice.

**Ring reset alone** clears the ring controller's ring side. While in reset the node passes
nothing on and ignores what arrives. A flit in flight is lost and the host times out. An
access already on the core side sees ``req`` fall and is marked withdrawn. It completes
there without raising ``ack``, and its result is discarded. The ``ack`` synchronizer has no
reset. After the ring reset the ring side therefore counts as busy while its synchronized
``ack`` is high, and a request for this engine that arrives meanwhile is answered BUSY.
Probes, inserts, results and register values are not affected.

**Both resets** together do all of the above. The order in which they release does not
matter.

**Minimum length.** Each reset must be held for the minimum length given in *Interface*,
section Resets. The core domain itself
needs only a ``clk`` edge inside the reset, because its valid bits reset synchronously. The
length is set by the handshake between the clocks, and the ring model (`Models`_) showed
what each reset has to outlast:

* A core reset must last until the ring side has answered RESET and dropped ``req``, and
  that low has reached the output of the core's ``req`` synchronizer. That is about two
  ``ring_clk`` cycles and three ``clk`` cycles, 13 ns. Otherwise the core side's wait for a
  low ``req`` can be met by a low sampled before the reset, and the core then performs a
  request that was already answered RESET.
* A ring reset must outlast the longest core access, the core seeing ``req`` low, and the
  low ``ack`` reaching the output of the ring side's synchronizer. The longest access is a
  write that the core side has just taken. It must drain the distributor (at most 12 queued
  requests for one lane arbiter, three a port) and the lane pipeline, which takes about 30
  ``clk`` cycles and never more than 50 (56 ns). With three ``clk`` cycles for ``req`` and
  three ``ring_clk`` cycles for ``ack`` (15 ns), the total is at most about 74 ns.
  Otherwise an ``ack`` left over from before the reset can answer a new request.

Both fit within the minimum length. The handshake does not depend on the ratio of the two
clocks, so only these absolute times matter. A shorter reset is not supported, and the
counterexamples under `Models`_ show what it can break.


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
Macros, clock tree and power grid stay frozen, and at most 200 cells a lane are changed,
which is the specification's limit, counted from the databases (see As built below).

A lane control write stops and drains like any other write, so no probe can see the mode
change between its block choice at edge 6 and its entry compares at edge 8.

**As built.** The base layout did not keep the one net. After synthesis the tie cell drove the
compares through a pair of inverters, and the layout's repair then gave each compare pin that
reads the constant a tie cell of its own (12 pins in the layouts of release 1.3). So the ECO
script (``eco/exclusive_compare.tcl``) finds those pins by tracing the tie's net through the
inverters of the base's synthesized netlist, and moves each one onto the register's output of
the same polarity.

From release 1.3 the revision is a metal-only change, so that the base layers can be released
before host software decides. The base layout holds the compare's own spare group (see `Spare
cells`_), and the ECO connects its ten cells: the register (a spare scan flop, already on an
ungated clock leaf and in a scan chain), its next-state gate (one AO33) and write-enable
inverter, an inverter that drives the read-back port, a buffer and an inverter at the middle of
the compare pins, and a buffer and a hold cell on each of the two write ports. The next-state
gate takes the reset from the leaf of the reset's buffer tree nearest to it. The tie cells and
inverters that fed the compare pins stay in place with open outputs. No cell is added, removed,
resized or moved, fill included, and only the nets whose connections change are routed again,
with every other wire held as it was. The count against the limit of 200 takes every cell
other than fill that has a pin on a changed net.

The router moves neighbouring wires and clock trunks when it routes on a routed database, even
wires marked fixed. So the changed nets are routed in a scratch session read from the patched
DEF, in which every other net's wiring, the clock tree's included, is turned into special
wiring that the router leaves alone. Only the changed nets' routes are then spliced into the
patched DEF, and every other net and every section but the nets must match the base DEF byte
for byte (``eco/held_nets.tcl``). Antennas on the new wires may be mended only by metal
bridges, since a diode would be a new cell. If a changed net cannot be routed clean, the ECO
stops, and the revision needs another spare or a base-layer change. Both DEFs are also compared
net by net (``checks/eco_cells.tcl``), which fails on any clock or supply net whose wiring
changed, and the two GDS are compared layer by layer (``checks/eco_layers.py``), which fails on
any difference outside the ten masks V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6: M1 and the
layers below it, V6 and the layers above it, and the markers must be the same.

As special wiring the clock nets keep their place but not the double spacing of their routing
rule, so a changed net may run beside a clock wire at the minimum spacing. In release 1.3 the
rerouted ``cfg_control_rdata`` ran beside the lane's clock root and coupled 6 fF to it, every
hold arc of the exclusive-compare lane's views was 6.3 ps larger than the base lane's, and the
top kept only +3.5 ps of hold at 900 MHz with the exclusive-compare lanes. At 900 MHz the
changed nets therefore get a rule of their own in the scratch session, twice the spacing on
the clock's layers (M4 up to the level's top layer), which keeps them as far from a clock wire
as the clock's rule would. M2 and M3 keep the default spacing, because there the rule only
crowds the cells' pins: with it on every layer, a changed net of ten pins carried 59 fF
instead of 34 fF and broke the slew limit. The base DEF has no such rule, so its taper marks
are taken out of the routes before the splice. The 1 GHz grade routes without the rule
(``eco_clock_spacing`` in the grade's settings). There it drives the read-back and compare
nets onto M2 and M3, and flat timing of the revision then misses setup by 6.8 ps inside a lane,
while without it the top keeps +7.8 ps of hold (runs 031 and 032).


Spare cells
===========

Every level holds spare cells in its base layout, so that a late functional change can be made
in metal alone and the base layers released early. A spare is an ordinary kit cell whose inputs
are tied low and whose output is open. It is placed, powered, filled around and signed off like
any other cell, and it is counted as a cell of the design. A metal-only change connects spares
to the logic around them and routes the changed nets again. Spare flops are already clocked and
in a scan chain, so a change that uses one alters neither the clock tree's sinks nor the length
of a chain.

Kinds and groups
----------------

Spares come in groups. A partition's group holds the gates that late changes need most: logic
of two inputs, inversion and buffering, a multiplexer (the kit has no mux cell, so an AO22 with
an inverter serves), an and-or-invert, a hold cell for a hold repair that the change itself
needs, and flops in the form that the layout's scan registers take. The top's own logic is
smaller and sparser, and its group is cut to four cells and a tie so that its spares stay
within the budget below. Two inverters or an inverter and a NAND2 stand in for a buffer there.

.. list-table::
   :header-rows: 1
   :widths: 30 30 12

   * - group
     - cells
     - count
   * - partition group
     - INVx2 (2), BUFx2 (2), NAND2x1p5 (2), NOR2x1p5 (2), AND2x2, OR2x2, XOR2x2, AO22x2,
       AOI21x1, HB1xp67, SDFHx1 (2), TIELOx1 (2)
     - 18
   * - top group
     - INVx2, NAND2x1p5, AO22x2, SDFHx1, TIELOx1
     - 5
   * - lane compare group, beside ``cfg_control_rdata``
     - SDFHx1, BUFx2 (2), HB2xp67 (2), AO33x2, INVx1, INVx3, TIELOx1
     - 9
   * - lane compare group, at the middle of the compare pins
     - BUFx4, INVx3, TIELOx1
     - 3

All spares are regular-threshold cells. The gates are sized at x1.5 to x2, so that a spare
can drive the wire back to the logic that it serves. The lane's compare group is sized from
the exclusive-compare patch, whose ten cells have 15 inputs to tie (the flop's data input
among them). It is the one group that follows a known netlist; every other group follows the
rule below.

The partition group is sized for the changes we think most likely after the base layers are
released, each within one group: another control bit like the exclusive compare (a flop, an
AO22 as its write multiplexer, an inverter and a buffer), a status or event term gated by a
new condition (a NAND2 and NOR2 pair, or an AOI21), a compare widened by one bit or inverted
(the XOR2 with an AND2 or OR2), and a hold repair that such a change needs (the hold cell and
the buffers).

The inputs of a group share its tie cells, up to 14 inputs each. The layout's repair would
otherwise give each tied input a tie cell of its own, which would double the spares' cost. The
spares' names start with ``spare_``, and their tie cells are counted with them.

Reach and spacing
-----------------

A spare is useful only as far as its wire allows. When a change routes a signal out to a
spare and back, the detour adds two wires of up to the distance ``d`` between the logic and
the group, one driven by the logic's own cell and one by the spare. We allow the detour 5% of
the period, with both wires driven at x2 strength. At the slow corner a BUFx2 slows by
3.28 ps for each fF of load, and the flow estimates signal wire at 0.173 fF/um and 32.3 ohm/um,
so a wire of length ``d`` costs 0.567 ps/um x ``d`` for its load and 0.0028 ps/um² x ``d``² for
its own resistance. Two of them within 0.05 ``T``:

    2 x (0.567 d + 0.0028 d²) = 0.05 T

gives a reach of 40.8 um at 900 MHz (T = 1.111 ns) and 37.2 um at 1 GHz. The spare's own
delay is not part of the detour, since the change needs that gate wherever it stands.

Each level's region for spares is cut into a grid of equal squares no wider and no taller
than the reach, and a group goes to the placed standard cell nearest each square's centre, so
that every point of the region lies within about one reach of a group. The partitions' region
is the whole core. The top's own logic lies in the east column and in the north strip, which
are its two regions. The west column holds only the ports' buffers and gets none.

For example, the lane's core is 154.5 by 64.8 um. At 1 GHz it is cut into
ceil(154.5 / 37.2) = 5 columns by ceil(64.8 / 37.2) = 2 rows, squares of 30.9 by 32.4 um,
and at 900 MHz into 4 by 2. With the compare group the lane has 10 x 18 + 12 = 192 spares at
1 GHz and 8 x 18 + 12 = 156 at 900 MHz, 0.9% and 0.7% of its cells. The distributor's column
of 18.5 by 272.2 um is cut into 1 by 7 squares at 900 MHz and 1 by 8 at 1 GHz (126 and 144
cells), and the top's regions into 7 and 5 squares at 900 MHz and 8 and 6 at 1 GHz (60 and 70
cells). A sixth cell in the top's group took its spares to 84, 1.03% of the 1 GHz top's cells.

Budget and protection
---------------------

Spares with their ties add at most 1% of a level's cells. The cells other than spares stay
within 1% of release 1.2's at each level, and the 1 GHz grade keeps the caps that release 1.2
met (22,600 a lane, 22,400 in the distributor, 9,400 of the top's own and 122,200 in the
engine), spares included. A level with fewer cells than release 1.2 is not a miss. ``make cell-counts`` gives the spares as a class of their own and every other class
against release 1.2.

The spares are placed by the layout stage ``flow/spares.tcl`` after the first global placement,
before the scan chains are stitched, and the detailed placement legalizes them with the rest.
Each flop's clock pin joins the clock port's net, which is ungated before the tree is built, so
the tree hangs the flop on an ungated leaf. Its scan enable joins ``scan_en``, and the stitching
puts it into a chain. No later stage may remove, merge or resize a spare. The gates and tie cells
are kept from the repairs as soon as they are placed, and the flops once the clock tree is
built, since the tree builder stops on a kept flop. The spares stage and the finishing stage
each fail when the placed count of any kind differs from the plan, and so does the floorplan
check that CI runs on the placed lane.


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

The floorplan follows the data flow from west to east. Its sizes are derived from the cell
area and the macro footprints by the rules under `Sizes and margins`_. The plan's first cut
applied them to the cell estimates at two ways. The built floorplan applies them to the
measured cell area of the three-way lane, and the flow recomputes the sizes whenever that
area changes.

Top outline
-----------

The top is a 3:2 rectangle with its long side north to south. From west to east it holds the
distributor column, the four lanes stacked north to south (lane 0 at the north), and a
column for the result crossbar and counters. The ring controller, the register block and the
clock and scan entry sit in a strip along the north edge. The top's own cells live only in
the east column and the north strip. Channels between blocks are plain (no cells of their
own beyond buffers the router adds) and at most 12 um wide.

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

As built, the die is 199.96 x 299.97 um, the lanes 155.57 x 65.88 um with 3.24 um channels
between them, and the distributor 19.55 x 273.24 um, with 6.48 um channels between the columns.
Each west port has a buffer of its own, and these stand in a 1.404 um column of rows between
the core's edge and the distributor. The distributor moves east by that width, which is taken
from the east column (9.396 um), so that the outline stays as derived. The stack starts
0.576 um from the die's corner rather than at the core's 0.54 um, on a grid of 0.048 um across
and 0.192 um up, which keeps the partitions' pins on the top's tracks. ``rst_n`` and
``test_mode`` enter the north edge between x 22 and 27.5 um, above the west channel that the
reset runs down, and the cells that drive the distributor's reset pin are placed at the north
end of that channel. The lanes' reset pins, on their east edges, take a buffer chain of their
own (the reset spine). It starts at the synchronizer's last gate beside a separate buffer for
the top's own reset loads, runs east along the north strip and down the east column, with one
buffer at each end of the north run and one at the pins' centroid, and keeps to M6 and M7. The
flow builds it before placement and keeps later repairs off it, since repairs had hung the
lanes' pins at the end of the tree that resets the top's own registers (run 013 of *Runs*).

Lanes are placed R0 or MX. Each lane's west pins face the distributor's output pins for that
lane, and its east pins face the result column.

The four probe ports occupy the northern half of the west edge and the four insert ports the
southern half. Within each half the pins are bit-sliced across the ports: field by field and
most significant bit first, the same bit of ports 0 to 3 stands side by side (for example
``probe0_key[63]``, ``probe1_key[63]``, ``probe2_key[63]``, ``probe3_key[63]``, then bit 62).
Probes run ``ts``, ``key``, ``tag``, ``valid``, ``ready`` from north to south and inserts
``ready``, ``valid``, ``row``, ``key``, ``ts``, so the handshakes meet at mid-height and the
timestamps, whose high halves feed only the window check, sit at the outer ends. Each lane's
4:1 select for a bit then sits beside its four inputs, and only the selected lane buses run
along the column: one probe bus for each of the two southern lanes and one insert bus for
each of the two northern lanes cross the middle. With the ports laid out one after another,
every port's bus had to reach all four selects, and global routing of the distributor
overflowed (run 006 of *Runs* gives the figures). The distributor's ``rst_n`` pin sits at
mid-height on its east edge, beside the reset gating of the eight ready outputs.

Lane
----

Data enters a lane on the west and results leave on the east. The ``fakeregfile`` macros
have all pins on their west edge in R0 and obstruct M1 to M4. They stand in three groups:

* the insert-copy directory macros, with their pins facing the insert loop logic and the
  head array, which sit together in the western part of the lane
* the probe-copy directory macros, beside the probe path
* the run-memory macros toward the east, with their pins facing the entry compare logic

Every macro keeps its pins on its west face, placed R0 or mirrored north to south (MX),
whichever puts its first pin on an M4 track, and each group stands east of the logic it serves.
The insert copy takes the western columns beside a 14 um zone for the insert loop and the
head array, the probe copy runs along the north edge, and the run memory along the south edge
with entry e of both banks side by side, so that each bank select stays beside its entry
compare. A three-way lane has 22 macros, 14 directory macros (6.08 um wide and
16.8 um tall) and 8 run-memory macros (8.36 um wide and 33.6 um tall). A run-memory macro is
exactly as tall as two directory macros. The macros stand in columns against the lane's
north and south edges, so that the rows between them run through the whole lane. The lane's
height sets how many macros a column holds, and so how much of the lane's width the macro
columns take.

Macro inputs need 50 ps of hold at each corner. To keep their hold buffers few, the write
masks are tied, with one tie cell for up to eight pins of a register file, and the register
files take their clock ahead of the registers (section Clock distribution). The remaining
hold buffers count in the lane's cells and area.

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
     - probe inputs on the northern half and insert inputs on the southern half, as at the
       distributor and the top's west edge
   * - lane
     - east
     - results, ``cfg_*``, ``event_replace``, clock, reset and scan

Pins on west and east edges use the horizontal layers M4 and M6, and pins on the north edge
the vertical layer M5. Partitions route on M1 to M6 and the top on M1 to M7.

Clock distribution
------------------

``clk`` and ``ring_clk`` enter at the north edge, ``clk`` between x 85 and 95 um, where its
wires to the distributor's clock pin and to the lanes' balance. Each partition builds its own
tree from its clock pin, and its timing view carries that tree's latency, about 255 ps at the
slow corner. A top tree balanced against that latency put the top's registers at 480 ps. The
port budgets count from the registers' mean arrival, and the reset's assertion, which runs from
``rst_n`` through the distributor to the ready outputs within one cycle, then missed by
900 ps. So the partitions' clock pins stay off the top's tree. The distributor's pin hangs on
a buffer beside the clock input buffer, and the four lanes' pins on one buffer at the middle
of the east column, with a spine on M6 and M7.

Two limits then place the top's own register tree, both at the fast corner. The west ports
reach the distributor through one buffer each, with hold counted from the registers' mean
arrival, and the distributor's views ask for about 130 ps of hold behind its clock pin. So
the register tree is delayed until its mean arrival follows the distributor's pin by 180 ps
at the slow corner and 140 ps at the fast one. The distributor's outputs reach the lanes
unbuffered, which holds only while the lanes' clock pins lie within about 90 ps of the
distributor's. ``ring_clk`` drives only the ring side of the ring controller in the north strip,
and its tree is small. Clock gates sit at the root of the register groups they enable.

Inside a lane the register files are sinks of the register tree. After clock tree synthesis,
and before any hold repair, each register file's clock pins move to a buffer of their own, hung
three buffers nearer the root than the leaf that the tree gave them. A register file holds its
inputs for 50 ps after the clock, and its write data comes from registers on gated branches,
which the tree makes about 10 ps early. Balanced with the registers, the register files needed
a delay cell on almost every write-data bit (372 a lane). Ahead of the registers, they need 101
(run 017). In the routed lane of run 017 the register files see the clock 16 to 35 ps before the
registers' mean arrival at the fast corner and 38 to 54 ps before it at the slow one. Writes
into the register files keep 444 ps of setup at the slow corner, and the reads out of them start
earlier by the same amount. Both figures rest on the register files' typical-only models, with
their 10% derate.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. Cells take power from M1 and M2 rails. In the
partitions, vertical M5 straps cross the macros' M4 power pins and connect to them, and M6
straps run horizontally above. Each register file gets a pair of wide M5 straps of its own,
centred on it, with bar vias down to its rails. The register files are empty cells in the
GDS, so each partition also draws their M4 rails in its own layout, under those vias. Without
them the vias' short M4 pads stood alone at the top and broke the M4 width rule (812 markers
in run 009 of *Runs*).

At the top, vertical M7 straps at a 10.8 um pitch connect the partitions' M6 straps and the
top's own rails. The drop analysis draws each partition's current at the middle of every one
of its M6 pins, and 5 um of M6 from there to the nearest M7 strap cost 8.6% of the supply. So
one more pair of M7 straps, ``VSS`` then ``VDD`` at the least spacing, is centred on the lanes'
middle (x 105.783 um) and another on the distributor's (x 11.742 um).

Static IR drop is shared as 2% of the supply inside a partition and 1% at the top, so that
the two add up to at most 3% per rail. The macros count as 1.5 mW for each
``fakeregfile_128x64`` and 0.6 mW for each ``fakeregfile_32x46``, which is 20.4 mW for the 22
macros of a lane.

Sizes and margins
-----------------

The macro footprints are taken from their LEF views, 6.08 x 16.8 um (102.1 um2) for
``fakeregfile_32x46`` and 8.36 x 33.6 um (280.9 um2) for ``fakeregfile_128x64``. The 22
macros of a lane cover 7 x 2 x 102.1 + 8 x 280.9 = 3,677 um2, and the 88 of the engine
14,706 um2. The sizes follow from these rules:

1. A lane's core area is its cell area over 0.54 (the lane's starting utilization, defined
   under `Utilization`_) plus its macro area.
2. The distributor's core area is its cell area over 0.52. The distributor is as tall as
   the lane stack (four lanes and three channels), and its width is its area over that
   height.
3. The top is a 3:2 rectangle with its long side north to south. Across, it holds the
   distributor, a channel, a lane, a channel and the east column. Down, it holds the north
   strip, a channel and the lane stack. The lane's height is chosen so that the two add up
   to 3:2, and the lane's width then follows from its area.
4. Channels are at most 12 um wide. Heights are whole rows of 0.27 um, and the lane pitch
   is a multiple of 8.64 um, which keeps the rows and the M4 and M6 pin tracks in step. The
   lane height is rounded down to that pitch, and the north strip takes up the difference so
   that the outline stays exactly 3:2.

Worked through with the areas of run 004, a lane needs 3,420 / 0.54 + 3,677 = 10,010 um2 and
the distributor 2,610 / 0.52 = 5,020 um2. The 3:2 condition then gives a lane height of
66.2 um, rounded to 65.88 um, and the lane is 155.6 um wide, the distributor 19.6 um and the
top 200.0 x 300.0 um.

For estimates we take about 0.123 um2 a cell on average, scan flops included, which is about
8.4 placement sites of 0.054 x 0.27 um. The estimated rows below are the plan's, with the
macro area of three ways.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - block
     - cells
     - cell area
     - core area
   * - lane, estimate
     - 20,000
     - 2,460 um2
     - 2,460 / 0.54 + 3,677 = 8,232 um2
   * - distributor, estimate
     - 22,000
     - 2,706 um2
     - 2,706 / 0.52 = 5,204 um2
   * - top, estimate
     - 10,000 of its own
     - 1,230 um2
     - in the east column and the north strip

**Built sizes.** The lane, the distributor and the top are 155.57 x 65.88 um, 19.55 x
273.24 um and 199.96 x 299.97 um, as resized for three ways by the rules above. Cells are
counted by ``make cell-counts`` in one way at every level. Synthesized cells are the kit
cells of the synthesized netlist. Placed cells are the kit cells of the final database
without taps and fill. Hold cells are those that hold repair adds, clock cells the clock
tree's and the flow's clock buffers, and tie cells the kit's TIEHI and TIELO. The table
gives the base revision of release 1.1 as built for run 020 of *Runs*, with release 1.0 (run
013) in parentheses. In releases 1.1 and 1.2 the exclusive-compare revision differed by 10
added and 14 removed cells in each lane. From release 1.3 it adds and removes none, and the
spare cells are counted apart (`Spare cells`_).

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - level
     - planned
     - synthesized
     - placed
     - hold
     - clock
     - tie
     - placed without hold, clock and tie
   * - lane
     - 20,000
     - 16,780
     - 21,549 (23,228)
     - 1,391 (2,055)
     - 656 (606)
     - 170 (1,236)
     - 19,332 (19,331)
   * - distributor
     - 22,000
     - 14,750
     - 21,339 (21,621)
     - 2,840 (3,161)
     - 259 (259)
     - 0 (0)
     - 18,240 (18,201)
   * - top, own cells
     - 10,000
     - 5,279
     - 8,963 (9,288)
     - 849 (1,171)
     - 86 (103)
     - 9 (9)
     - 8,019 (8,005)
   * - engine, four lanes
     - 112,000
     - 87,149
     - 116,498 (123,821)
     - 9,253 (12,552)
     - 2,969 (2,786)
     - 689 (4,953)
     - 103,587 (103,530)

The plan's figures were estimates made before any RTL. The differences have these causes.

* Lane. The plan's 20,000 was the target for the way count, which went to three ways because
  that came nearest 20,000 placed cells at the trial placement (run 003). Without hold, clock
  and tie cells the lane places 19,332. Of its 1,391 hold cells, 566 sit on the data inputs,
  which the lane's constraints time at the slow corner without common-path credit (section
  Partition port budgets), 478 on scan links and 101 on register-file inputs. The tied
  register-file pins share 158 tie cells, up to eight 5 fF pins each, which is as many as the
  smallest inverter's load limit in the kit allows a tie (run 016).
* Distributor. It synthesizes to 14,750 cells, a third below the estimate: 4,732 registers,
  4,800 inverters (the kit's scan-capable register has only an inverted output) and about
  4,000 AO32 and AO221 gates, each of which selects one bit from the four ports. It places
  near the estimate only because of 2,840 hold cells, 2,673 of them on the west inputs, whose
  hold the clock plan leaves to the distributor.
* Top. Its own logic (result crossbar, counters, registers, ring controller and the
  synchronizers) synthesizes to 5,279 cells, about half the estimate. Placement adds a buffer
  on each switching port and about 1,000 buffers for slew, fan-out and setup, and hold repair
  adds 849, 691 of them between the west ports and the distributor.
* Engine. Four lanes at 21,549 placed instead of 20,000 and the hold cells above bring the
  placed count to 116,498, 4% over the plan. Without hold, clock and tie cells it is
  103,587, 8% under. The 88 macros follow from three ways instead of two (56).

**Pins.** The top's west edge carries 1,232 pins (584 for probes, 648 for inserts), and the
distributor's west edge the same. With one pin every four M4 tracks and every three M6
tracks (0.192 um on each layer), an edge offers about 10.4 pin places a micron on the two
layers together. The west pins therefore need about 118 um of edge at full use, which is
half of the lane stack's height or less. The east edge carries 336 result pins and the north
edge 154 (130 ring, 24 clock, reset, scan and test), far fewer than their length offers. A
lane's west edge takes 255 data inputs, which need about 25 um, under half of a lane's
height.

**Wires across the distributor's middle.** A selected probe bus is 121 bits (key, offset,
set, tag, port, outside flag and valid) and an insert bus 134 bits (key, offset, set, row ID
and valid). Two probe buses go south and two insert buses go north, which is 510 wires. With
the window base and a few control nets, about 580 vertical wires cross the middle. Each
micron of the distributor's width gives about 48.6 vertical tracks (27.8 on M3 at 0.036 um
and 20.8 on M5 at 0.048 um), so the crossing needs about 12 um of width at full use. A
distributor about 24 um wide gives it half of its tracks, and the rest are left for local
wiring and the M5 power straps. A taller lane stack makes the distributor narrower, so the
share grows with the resize. Measured on the routed distributor (19.5 um wide), about 640
nets cross its middle and 531 and 557 its quarter points, and M3 and M5 are 62% and 65% used
at global route.

Utilization
-----------

Starting utilization, as the specification uses it, is the cell area of the synthesized,
scan-inserted netlist (without tap, fill or decap cells) over the core area less the macro
footprints. The project measures it with its own script at every floorplan. Note that
sign-off's ``utilisation_pct`` counts macros and taps as well, so it reads well above the
starting utilization in a lane. For the estimated three-way lane it is (2,460 + 3,677) /
8,232, about 75%, before taps.

Partition port budgets
----------------------

Each partition's constraints split each path that crosses its boundary between the
partition, the channel and the level above. Budgets count from the mean clock arrival at the
registers. In ``func`` a register-to-register path has 1,081 ps (the 1,111 ps period less
30 ps of setup uncertainty). Each partition's outputs come straight from registers, so 250 ps
covers clock to output and the output buffer.

Minimum delays are 0, except where flat timing of the engine shows that the data changes
later. There the minimum is the earliest change at the partition's pins in flat timing, with
the sign-off's derates and extracted parasitics, counted from the mean clock arrival at the
registers of the same placement, taken over both corners, both modes and every placement of
the partition, less a margin of 10 ps and rounded down to 5 ps. The fast corner always binds.
One such budget stands: ``cfg_tolerance`` comes from the top's registers and changed no earlier
than 44.0 ps after a lane's mean arrival in release 1.0, so a lane takes 30 ps as its minimum
input delay in both modes. Flat timing checks it in every run (``make flat-timing``), and the
top's timing against the lane's views holds the top's side of it. In run 019 the earliest
change is 54.7 ps at the fast corner and 152.4 ps at the slow one.

From release 1.3 each partition's ``rst_n`` also has a minimum of its own, in both modes
(`Reset budgets at 900 MHz`_). The other boundaries keep 0, for these reasons.

* The distributor's ``cfg_base`` and ``cfg_hold`` change 45.2 ps or more after its mean
  arrival, which would give 35 ps. With that budget the distributor's repaired global route
  overflowed twice (221 and 116 tracks against an allowance of 10, run 019), so the
  distributor keeps 0 and its 64 hold cells there.
* The distributor's outputs change 33 ps or more after its mean arrival, but the lanes' trees
  end about 40 ps later than the distributor's, so at the fast corner the data reaches a lane's
  pins up to 6 ps before the lane's mean arrival. The lane's constraints, which count from 0,
  are therefore optimistic by up to 6 ps at that corner. The lane's own hold margin covers it,
  and flat timing checks these paths directly (62 ps of hold or more at the fast corner in
  run 019).
* The engine's west inputs, whose minimum of 0 is the engine's own, reach the distributor up
  to 11 ps before its registers' mean arrival at the fast corner, since the clock plan puts the
  top's registers about 22 ps before the distributor's. The top's hold repair delays each west
  path until it meets the hold that the distributor's views ask for, and the distributor's
  repair delays the paths inside it to meet its own constraints, which count from 0. Removing
  the distributor's share (about 32 ps a path) would need the top's tree about 40 ps later at
  the fast corner and 60 ps at the slow one, which is more than the 41.8 ps of setup that the
  west valid inputs keep at the slow corner. The plan therefore stays.

A lane pays for its inputs at the slow corner as well. Paths from input ports get no
common-path credit against the reference pin, so the lane's constraints time its inputs
against the reference's early arrival and the capturing register's late one, 5% of a 240 ps
tree each way. That is why a lane's data inputs keep hold cells with 44 ps or more of slack
at the fast corner.

The register that the budgets count from is picked each time the constraints are read, as the
one nearest the mean, and some 60 registers lie within 0.1 ps of it. The pick's early arrival
and the clock path that it shares with the launching register move an output's required time
by up to about 10 ps from one pick to another, and the routing stage, which reads both corners,
picks otherwise than the final report, the views, the hand-off and sign-off, which read one.
In release 1.3 the 900 MHz distributor's lane outputs read +0.6 ps after the last repair and
-8.1 ps in the final report and the hand-off SDC. So the distributor's last repair on extracted
wires times its outputs 10 ps later than their budgets, and the constraints as written are put
back after it; and the finishing stage of every level keeps no database whose own timing
misses under its constraints (runs 027 and 031).

.. list-table::
   :header-rows: 1
   :widths: 14 28 14 14 30

   * - partition
     - interface
     - inside the partition (ps)
     - port delay in the constraints (ps)
     - outside the partition (ps)
   * - distributor
     - probe and insert inputs, ready outputs
     - 531
     - 550
     - 500 outside the engine and 50 from the top's pin to the distributor's pin
   * - distributor
     - ``lane<N>_*`` outputs
     - 250
     - 831
     - 150 for the channel and clock tree offset and 681 inside the lane
   * - lane
     - probe and insert inputs
     - 681
     - 400
     - 250 in the distributor and 150 for the channel and clock tree offset
   * - distributor
     - ``cfg_idle`` and ``event_*`` outputs
     - 250
     - 831
     - wires, logic and setup in the top
   * - lane
     - result, ``event_replace`` and ``cfg_control_rdata`` outputs
     - 250
     - 831
     - wires, result crossbar and setup in the top
   * - distributor
     - ``cfg_*`` inputs
     - 731
     - 350
     - clock to output and the wire across the top
   * - lane
     - ``cfg_*`` inputs
     - 731
     - 350
     - clock to output and the wire across the top
   * - distributor
     - ``rst_n``
     - 691
     - 390 (at least 30)
     - the top's part of the reset assertion bound (`Reset budgets at 900 MHz`_)
   * - lane
     - ``rst_n``
     - 531
     - 550 (at least 30)
     - the top's part of the reset assertion bound

The top's own port budgets are listed in *Integration notes*, section Port timing.


1 GHz grade
===========

The engine is built in two speed grades from the same RTL, macros, outline, pin sides and
latency. The 900 MHz grade is described above. The 1 GHz grade runs ``clk`` at 1.000 ns at the
slow corner (SS, 0.63 V, 100 C), with the same 30 ps of setup and 8 ps of hold uncertainty,
5% derates and 10% on the register files. ``ring_clk`` stays at 200 MHz and scan shift at
100 MHz. The core's cycles are unchanged, so the testbench runs unchanged: in the grade's
sign-off every test of the bench, the ring and reset tests included, runs with ``clk`` at
1.0 ns (``+period_ns=1.0``), and so at the grade's ratio of the two clocks. The bench counts
latency in core cycles only.

The grade builds in ``build/1ghz`` (``make GRADE=1ghz``). Its constraints are
``constraints/LEVEL_1ghz_MODE.sdc``, which source the level's shared file and then set what
differs, and its flow settings are ``flow/LEVEL_1ghz.cfg.tcl``, read after the level's own.
Its sign-off configurations are ``asof_lane_1ghz``, ``asof_dist_1ghz``, ``asof_engine_1ghz``,
``asof_lane_1ghz_eco`` and ``asof_engine_1ghz_eco``. In release 1.2 the 900 MHz grade's
constraints and settings were not changed by the grade, and its netlists, DEF, GDS and SPEF
were byte for byte release 1.1's. From release 1.3 both grades take the spare cells and share
the reset cure (`Reset budgets at 900 MHz`_), so the 900 MHz layouts are new.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40

   * - target
     - 1 GHz grade
   * - sign-off
     - SIGNOFF PASS for all five configurations of the grade
   * - flat timing
     - no negative slack in either mode at SS or FF, with every minimum-delay budget met
   * - engine port budgets (outside, from the mean clock arrival)
     - 450 ps on the west inputs and the ready outputs, 401 ps on the east outputs, 2.25 ns
       on the ring ports, 30% of the period in scan shift (the 900 MHz budgets scaled by
       1.000/1.111)
   * - placed cells (``make cell-counts``)
     - at most 5% over the 900 MHz grade: lane 22,600, distributor 22,400, top 9,400 of its
       own, engine 122,200; hold, clock and tie cells given by level against the 900 MHz grade
   * - SLVT cells
     - at most 28% at every level
   * - standard-cell energy per cycle at TT
     - at most 10% over the 900 MHz grade at every level (see `Clock and power plan`_)
   * - register files, assumed power
     - 1.667 mW for each ``fakeregfile_128x64`` and 0.667 mW for each ``fakeregfile_32x46``
       (the 900 MHz figures scaled with the clock)
   * - static IR drop, each rail
     - 2% a partition, 1% at the top, as in the 900 MHz grade
   * - the exclusive-compare ECO
     - by its script on the 1 GHz base lane, tracing that lane's own netlist; at most 200
       cells changed a lane (from release 1.3 in metal only); its ``[frozen]`` table from the
       1 GHz database; its sign-off, scan shift and flat timing passing at 1 GHz

Outline, macro placement, channels, layers and the starting utilization are the 900 MHz
grade's. The floorplan derives a partition's width from its synthesized cell area, and
synthesis at 1.000 ns gave the lane 0.1% more area, one site of width. The grade's settings
therefore name the 900 MHz die widths (155.574 um for the lane, 19.548 um for the
distributor), and the starting utilization is checked against 54% and 52% within one point,
as in the 900 MHz grade. The distributor's die-area goal (5,342 um2) leaves it no wider
column.

Partition budgets
-----------------

A register-to-register path has 970 ps (1,000 ps less 30 ps of setup uncertainty). The
engine's outside budgets scale with the period, as locked. Inside the engine, the time that a
partition's clock to output, its output buffer and the wires take does not, so the internal
neighbours keep their time and each partition gives up the rest. A distributor input from
the west ports has 470 ps (531 at 900 MHz), since the outside budget gives up 50 ps of the
111. The budgets below are checked by flat timing of the whole engine in every run of
``make flat-timing``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 14

   * - partition
     - interface
     - port delay (ps)
     - inside (ps)
   * - distributor
     - probe and insert inputs, ready outputs
     - 500 (450 outside the engine and 50 to the pin)
     - 470
   * - distributor
     - ``lane<N>_*`` outputs
     - 680
     - 290
   * - distributor
     - ``cfg_idle`` and ``event_*`` outputs
     - 720
     - 250
   * - distributor
     - ``cfg_*`` inputs
     - 350
     - 620
   * - distributor
     - ``rst_n``
     - 330 at most, 30 at least
     - 640 to its registers, 140 to the ready outputs
   * - lane
     - probe and insert inputs
     - 400 (the distributor's 290 and 110 for the channel and the trees' offset)
     - 570
   * - lane
     - ``cfg_*`` inputs
     - 350 (``cfg_tolerance`` 30 at least)
     - 620
   * - lane
     - ``rst_n``
     - 550 at most, 45 at least
     - 420
   * - lane
     - result, ``event_replace`` and ``cfg_control_rdata`` outputs
     - 720
     - 250

The distributor's outputs to the lanes take 40 ps more than at 900 MHz, out of the channel's
150. With 250 ps the crossbar's outputs to lanes 2 and 3 missed by up to 9.2 ps at SS in the
flow's own extraction after its finishing stage, while flat timing leaves every distributor-to-lane path
over 400 ps of setup (run 024).

The grade's mode files set each partition's ``rst_n`` after the shared file, which puts it
among the top's inputs, so the later setting stands. The sign-off command's port check then
compares each port's delays in the constraints with its entry in the configuration, where the
``rst_n`` entry stands ahead of the general one, so a lost setting fails sign-off.

Minimum delays follow the rule of `Partition port budgets`_ on flat timing of the 1 GHz
layouts (run 024), where the fast corner binds. The rule allows more than the grade takes at
each pin, and the grade keeps the smaller figure, which can only add hold repair:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 14

   * - pins
     - earliest change at FF (func, shift)
     - by the rule
     - minimum
   * - lane ``cfg_tolerance``
     - 59.1, 59.1
     - 45
     - 30
   * - lane ``rst_n``
     - 78.7, 83.3
     - 65
     - 45
   * - distributor ``rst_n``
     - 55.1, 59.4
     - 45
     - 30

The other boundaries keep 0, for the reasons given for the 900 MHz grade, which the 1 GHz
layouts repeat (run 024).

Reset assertion bound
---------------------

``rst_n`` falling at the engine's port, counted from the edge of ``clk`` with no clock
latency, must reach the D or clear pin of every register and the ready outputs within one core
cycle. At the ready outputs the 450 ps outside the engine come off, so they have 550 ps, and at
the result outputs the 401 ps outside it, so they have 599 ps. The result valids are registers
in the lanes and fall with them. The path runs from ``rst_n``
through the core reset synchronizer's asynchronous clear and its output gate, down the west
channel to the distributor and along the spine to the lanes.

In release 1.1 the partitions counted ``rst_n`` as any input from the top (350 ps outside),
and the lanes' hold repair put 291 ps of delay cells on it, 120 ps at the pin and 171 ps
behind the reset gate of ``probe_valid_e3`` (run 021). Flat timing alone saw the bound fall to
+18.3 ps at 900 MHz (run 025), and on the same layouts it was -92.7 ps at 1 GHz.

Each partition's ``rst_n`` now has a budget of its own. The maximum is the top's part of the
bound up to the partition's pin. In the released layouts that part took 444 ps to the
distributor and 548 ps to the lanes, of which 233 ps were delay cells ahead of the
synchronizer's clear that sign-off does not need (run 021). Without them it is about 210 and
315 ps, and the budgets are 330 and 550 ps. The rest is the partition's: 1,000 - 330 - 500 -
30 = 140 ps from the distributor's pin to its ready outputs (103 ps in the released layout),
and 1,000 - 550 - 30 = 420 ps less setup inside a lane. The minimum is the earliest release at
the pin, as above.

The top's own sign-off cannot hold its part at the partitions' pins. A timing view's setup arc
at ``rst_n`` is the partition's own reset path less its clock latency (295.6 ps at SS for the
distributor, run 022), so a limit at the pin would measure the wrong thing. The top's timing
against the views holds the whole bound to the ready outputs, and flat timing holds each part
in every run of ``make signoff``.

The top keeps its part short in three ways (run 023). The synchronizer's two flops hang two
buffers nearer the root of the top's tree, which takes most of their removal need away:
repaired on estimates, it cost 233 ps ahead of the clear at SS in release 1.1. Their removal
is repaired on extracted wires only. And the top's repairs time the assertion through the
synchronizer's clear, as sign-off does, with the bound counted from the clock's edge.

One delay cell ahead of the second flop's clear stays. That flop stands at the port beside
the output gate, so ``rst_n`` reaches its clear within about 12 ps at FF. Its clock cannot lead
further, because at SS it is already 46 ps ahead of the registers' mean, against the
specification's limit of 5% of the period for a register on a port path. Its removal therefore
takes one ``HB2xp67`` (55 ps at SS). The repair on extracted wires keeps nothing in hand beyond
its margin at the top, since its padding had put a second cell there and cost the bound 40 ps
at 1 GHz (run 035).

Reset budgets at 900 MHz
------------------------

The 900 MHz grade gives each partition's ``rst_n`` a budget of its own as well, and its top
keeps its part of the reset path short with the same settings as the 1 GHz grade's top
(`Reset assertion bound`_): the synchronizer's flops two buffers nearer the root of the top's
tree, their removal repaired on extracted wires only, and the repairs timing the assertion
through the synchronizer's clear. Only the bound differs. It is one cycle of ``clk`` from the
port's edge, 1,111 ps, and the ready outputs have 611 ps of it after the 500 ps outside the
engine, the result outputs 666 ps after 445 ps.

The maximum is the top's part of the bound up to the partition's pin, counted to the top's last
buffer ahead of it. In release 1.2's 900 MHz layouts, timed flat at SS, that part took 443.9 ps
to the distributor and 548.5 ps to the lanes. Of these, 232.1 ps were delay cells ahead of the
synchronizer's clear, which the top's settings now keep off, so about 212 and 316 ps remain, as
at 1 GHz. The first rebuilt 900 MHz top (run 028) took more, 354.4 and 411.6 ps, because its
repairs work against the longer bound. They left one 85 ps delay cell ahead of the clear and
slower cells on the synchronizer's output. The maxima have to cover the built top:

* Distributor. The 1 GHz figure of 330 ps is too short for the built top. With 390 ps the
  distributor keeps the 140 ps it has inside at 1 GHz: 1,111 - 390 - 550 - 30 = 141 ps from its
  pin to its ready outputs. The built distributor takes 88 ps from the top's last buffer to its
  own output pin, and its own timing keeps 26.4 ps on that path at SS.
* Lane. The 1 GHz figure of 550 ps covers the built top with 138 ps to spare, so it stays. A
  lane then has 1,111 - 550 - 30 = 531 ps less setup inside, 111 ps more than at 1 GHz, and its
  own timing keeps 123.3 ps on ``rst_n`` at SS.

The minimum follows the rule of `Partition port budgets`_. In release 1.2's layouts the
earliest release came 94.2 ps (func) and 68.8 ps (shift) after a lane's mean clock arrival and
66.2 and 40.8 ps after the distributor's, at FF. The synchronizer's two buffers move its
release 20 to 34 ps earlier at the partitions' pins at FF, and in the first rebuilt layouts the
lane's tree also ended 19 ps later than the released lane's. Those layouts gave 44.8 and
51.0 ps at the lanes, where a minimum of 45 ps failed by 0.2 ps, and 52.8 and 58.7 ps at the
distributor. Since the figure moves by some 20 ps from one draw to the next, and a minimum
below the rule only asks a little more hold repair inside the partition, both partitions keep
30 ps. Flat timing checks both budgets in every run of ``make flat-timing``.

.. list-table:: Reset budgets at 900 MHz (ps)
   :header-rows: 1
   :widths: 18 22 22 22 16

   * - partition
     - top's part, release 1.2
     - without the delay ahead of the clear
     - top's part, first rebuilt top
     - ``rst_n`` delay
   * - distributor
     - 443.9
     - 443.9 - 232.1 = 211.8
     - 354.4
     - 390 at most, 30 at least
   * - lane
     - 548.5
     - 548.5 - 232.1 = 316.4
     - 411.6
     - 550 at most, 30 at least

.. list-table:: Earliest release at the partitions' pins, flat timing at FF (ps)
   :header-rows: 1
   :widths: 22 26 26 14 12

   * - pins
     - release 1.2 (func, shift)
     - release 1.3 layouts (func, shift)
     - by the rule
     - minimum
   * - lane ``rst_n``
     - 94.2, 68.8
     - 61.4, 66.8
     - 50
     - 30
   * - distributor ``rst_n``
     - 66.2, 40.8
     - 74.0, 79.4
     - 60
     - 30

The 900 MHz mode files set each partition's ``rst_n`` after the shared file, and the sign-off
configurations carry an ``rst_n`` entry ahead of the general one, as in the 1 GHz grade. With
these budgets, the top's settings and the spare cells, the bound rose from +18.3 ps (release
1.2, run 025) to +61.9 ps in flat timing at SS (run 029), and the lanes' and the
distributor's ``rst_n`` nets carry no delay cell (run 028).

Closure
-------

The grade closes by synthesis at 1.000 ns and by placement and routing settings, with the RTL
frozen. On the released layouts the distributor's port logic (the head compares of each port),
the insert loop and the lane's result stage were 52 to 96 ps short at 1 GHz (run 021, paths
through the register files being estimates on their typical-only models). Synthesized for
1.000 ns, the insert loop kept +76 ps and the port logic +19 ps in flat timing (run 022). The
lane starts detailed routing from a miss of up to 30 ps at global route (run 022: -21.1 ps at
global route, +16.0 ps at sign-off); a larger miss stops the flow as before. The distributor
keeps back 5% of M3 and M5 at global route instead of 15%: its repaired global route
overflowed by 158 tracks before and by none after (run 022). The west valid inputs, 41.8 ps
from their limit at 900 MHz, gain 50 ps of outside budget and lose 111 ps of period, and they
close in flat timing at 1 GHz (run 024).

Clock and power plan
--------------------

The clock trees are built as in the 900 MHz grade: the tree builder's skew bound of 25 ps at
every level, the register files three buffers ahead of their leaves in the lanes, and the
top's register tree held 180 ps behind the distributor's clock pin at SS and 140 ps at FF. The
one addition, which the 900 MHz grade takes as well from release 1.3, is the core reset
synchronizer's pair of flops at the top, two buffers nearer the root (`Reset assertion
bound`_).

The power grid is the 900 MHz grade's at every level. With the register files at 1.667 and
0.667 mW, the sign-off's static analysis of the 1 GHz layouts reads 0.84% of the supply in a
lane, 0.91% in the distributor and 0.97% at the top on each rail, against shares of 2%, 2% and
1% (run 024). The top's worst points are the lanes' current at the middle of their M6 supply
pins, where the analysis draws it, and nearly all of the drop lies between there and the M7
pair centred on the lanes. It is within its share, so the grid was not changed. A wider pair
over the lanes' middle is the remedy if the share is ever exceeded.

Standard-cell energy per cycle at TT is the standard cells' power on the bench's workload,
with each grade's clock and extracted parasitics, over the clock frequency. Leakage is given
apart. The limits below are release 1.1's figures (run 020) plus 10%; the measured figures
are in run 025.

.. list-table::
   :header-rows: 1
   :widths: 20 24 24

   * - level
     - 900 MHz grade (run 020)
     - 1 GHz limit
   * - lane
     - 7.9 mW, 8.8 pJ a cycle
     - 9.7 pJ a cycle
   * - distributor
     - 11.2 mW, 12.4 pJ a cycle
     - 13.7 pJ a cycle
   * - top's own cells
     - 2.3 mW, 2.6 pJ a cycle
     - 2.8 pJ a cycle

SLVT is not assigned by level. Synthesis prices it by leakage and the repairs choose it per
cell on the paths that miss without it. The clock tree's buffers are the one deliberate
exception in both grades: the tree is built from SLVT buffers for its insertion delay.
``make vt-slack`` counts a level's SLVT logic cells by the worst setup slack through them, to
show where they went (run 024).

Synchronizer MTBF (estimate)
----------------------------

The engine has five two-flop synchronizers: ``u_request_sync`` takes the ring side's ``req``
into ``clk``, ``u_ack_sync`` takes the core side's ``ack`` into ``ring_clk``, and the three
reset synchronizers release ``rst_n`` and ``ring_rst_n`` into their clocks. The first flop of
each can go metastable when its input changes near the clock edge. A failure needs it to
stay unresolved for the whole cycle until the second flop samples it. We estimate the mean
time between such failures as::

   MTBF = exp(t_r / tau) / (T0 * f_clk * f_data)

Here ``t_r`` is the time the first flop has to resolve, ``tau`` and ``T0`` are its resolution
time constant and metastability window, ``f_clk`` is the receiving clock and ``f_data`` the
rate at which the input changes. Every figure below is an estimate at the slow corner (SS,
0.63 V, 100 C), printed by ``python3 runs/mtbf.py``. The same ``tau`` and ``T0`` are used at
both grades. Each grade's ``t_r`` comes from that grade's own final layout, so it changes with
the ``clk`` period and by a few picoseconds with the layout, on ``ring_clk`` too.

.. list-table::
   :header-rows: 1
   :widths: 16 17 9 9 9 7 7 12 14 14

   * - crossing
     - synchronizer flop cell
     - clock
     - t_r at 900 MHz
     - t_r at 1 GHz
     - tau
     - T0
     - data rate
     - MTBF at 900 MHz
     - MTBF at 1 GHz
   * - ``req`` into ``clk`` (``u_request_sync``)
     - SDFHx1_ASAP7_75t_R, both stages
     - ``clk``
     - 929.5 ps
     - 822.3 ps
     - 20.5 ps
     - 9.5 ps
     - 57.1 M/s
     - 3.2e6 years
     - 1.5e4 years
   * - ``ack`` into ``ring_clk`` (``u_ack_sync``)
     - SDFHx1_ASAP7_75t_R, both stages
     - ``ring_clk``
     - 4817 ps
     - 4820 ps
     - 20.5 ps
     - 9.5 ps
     - 57.1 M/s
     - 3.1e89 years
     - 3.6e89 years
   * - ``rst_n`` release (``u_core_reset_sync``)
     - DFFASRHQNx1_ASAP7_75t_R, then DFFASRHQNx1_ASAP7_75t_SL
     - ``clk``
     - 911.7 ps
     - 771.5 ps
     - 20.4 ps
     - 16.5 ps
     - per release
     - 5.8e-22 per release
     - 6.2e-19 per release
   * - ``ring_rst_n`` release (``u_ring_reset_sync``)
     - DFFASRHQNx1_ASAP7_75t_R, both stages
     - ``ring_clk``
     - 4822 ps
     - 4819 ps
     - 20.4 ps
     - 16.5 ps
     - per release
     - 7.1e-106 per release
     - 8.3e-106 per release
   * - ``rst_n`` release (``u_core_state_sync``)
     - DFFASRHQNx1_ASAP7_75t_R, both stages
     - ``ring_clk``
     - 4822 ps
     - 4824 ps
     - 20.4 ps
     - 16.5 ps
     - per release
     - 7.2e-106 per release
     - 6.5e-106 per release

For a reset the table gives the chance that one release leaves the first flop unresolved,
``T0 * f_clk * exp(-t_r / tau)``. At a pessimistic one release a second, the core reset
synchronizer's MTBF is 5.5e13 years at 900 MHz and 5.1e10 years at 1 GHz.

**Resolution time.** ``t_r`` is the clock period less the first flop's clock-to-output, the
inverter and wire between the stages, the second flop's setup time and the 30 ps of setup
uncertainty, plus the skew between the two clock pins after the common path's credit. We
keep the uncertainty because it stands for clock jitter. Slews, loads, the path between the
stages and the skew come from each grade's final engine layout, timed by OpenSTA with the
extracted parasitics and the SDC that the flow wrote for that layout. ``runs/mtbf_paths.tcl``
writes one path report per grade, and it stops if the layout's ``clk`` period differs from
the grade's constraints (``constraints/asof_engine_func.sdc`` or
``constraints/asof_engine_1ghz_func.sdc``). The figures come from these three commands, run
from a checkout whose ``build`` holds both layouts::

   GRADE=900mhz BUILD_DIR=build/asof_engine sta -no_init -no_splash -exit runs/mtbf_paths.tcl | grep -v '^Warning' > runs/mtbf_paths_900mhz.txt
   GRADE=1ghz BUILD_DIR=build/1ghz/asof_engine sta -no_init -no_splash -exit runs/mtbf_paths.tcl | grep -v '^Warning' > runs/mtbf_paths_1ghz.txt
   python3 runs/mtbf.py

The script stops with an error if a report, a crossing's path or a line of it is missing, or
if a path was timed at another grade's period. Clock-to-output and setup are then looked up in
the kit's slow-corner Liberty views at the layout's slews and loads. For clock-to-output we
take the largest of three values: the Liberty table, the timer (which sees the extracted wire
and comes out about 5 ps higher), and the simulated ``t_cq0`` that ``T0`` is counted from (see
below). For ``u_request_sync`` this gives 1111 - 97.6 - 21.7 - 32.2 - 30 + 0.0 = 929.5 ps at
900 MHz and 822.3 ps at 1 GHz, each equal to the timer's slack on that path. For most reset
synchronizers the simulated 104.1 ps is the largest, and their ``t_r`` is 9 to 13 ps below the
timer's slack. At 1 GHz the first stage of ``u_core_reset_sync`` drives 2.7 fF instead of
0.6 fF, so the timer's 110.1 ps is the largest and its ``t_r`` equals the slack.

**Resolution constant and window.** The kit ships transistor netlists of its cells (with
their internal parasitics) and BSIM-CMG models, so ``tau`` and ``T0`` come from simulation
rather than from the Liberty tables. ``runs/mtbf_tau.py`` runs each first-stage cell in
ngspice with the SS models at 0.63 V and 100 C, 20 ps slews (10 to 90%) on clock and input,
and an INVx1 plus 1.1 fF on QN, as on ``u_request_sync``. It finds by bisection the offset
between input and clock at which the flop just fails to capture (for the reset cells, the
offset between the rise of RESETN and the clock), to within 1e-17 s. It then measures
clock-to-output at 1 ps, 0.1 ps, 10 fs and 1 fs above that point, where the delay grows as
``a - tau * ln(offset)``. For the scan flop the delay grows by 44, 48 and 49 ps per decade,
and a least-squares fit gives ``tau`` = 20.5 ps (worst residual 1.9 ps). The window ``T0`` is
twice the offset at which the delay first exceeds the clock-to-output ``t_cq0`` that the
cell shows with its input 100 ps ahead of the clock (93 ps for the scan flop), so
``T0 = 2 * exp((a - t_cq0) / tau)``. The resolution constants are written to
``runs/mtbf_tau.txt``.

**Data rates.** The quickest access on the ring is a read without error. Its request rises
on one ``ring_clk`` edge, and ``ack`` follows four to five ``clk`` cycles later, which can
be before the next ``ring_clk`` edge at both grades. The ring side then takes two edges to
pass ``ack`` through ``u_ack_sync`` and one to drop ``req``. The core drops ``ack`` within
three ``clk`` cycles, which takes two more edges through ``u_ack_sync`` and one to return to
idle. The next request can thus rise on the seventh edge, 35 ns after the first. Both
``req`` and ``ack`` change twice in that time, so ``f_data`` = 2 / 35 ns = 57.1 M/s for
both handshake lines. This is a bound that back-to-back reads from the host could reach,
and real ring traffic is far lower. A reset release is a single event, and the table rates
it per release.

**Sensitivity.** ``t_r / tau`` is about 45 for the ``clk`` crossings at 900 MHz and 40 at
1 GHz, so a small change of ``tau`` moves the MTBF by orders of magnitude. With ``tau`` 20%
higher ``u_request_sync`` falls to 1.7e3 years at 900 MHz and 19 years at 1 GHz, and the core
reset synchronizer to 3.2e10 and 9.4e7 years at one release a second. With ``tau`` 20% lower
they rise to 2.6e11 and 3.5e8 years, and 3.9e18 and 6.5e14 years. The ``ring_clk`` crossings
stay above 1e72 years in every case. ``u_request_sync`` at the 1 GHz grade is the one crossing
whose margin is not overwhelming, and a third stage on ``clk`` (one more cycle of latency per
access) would multiply its MTBF by about exp(1000 / 20.5), or 1e21.

**Chip level.** The chip carries four engines, each with its own synchronizers, so the chip's
MTBF for one crossing is a quarter of the engine's. For ``u_request_sync`` this gives 7.9e5
years at 900 MHz and 3.8e3 years at 1 GHz, and with ``tau`` 20% higher 413 years and
4.8 years. ``python3 runs/mtbf.py`` prints these lines below its table.

The specification sets no required MTBF. At 1 GHz with ``tau`` 20% higher, the request
synchronizer's estimate of 4.8 years for the chip is short of the years a product is expected
to stay in service, and it stays an open risk. A third stage would remove it, but it changes
the RTL of the ring handshake, which the 1 GHz grade keeps frozen.

**Limits of the estimate.**

* The simulations cover a rising input (D or RESETN) only. A falling D on the scan flop was
  not simulated, and ``T0`` assumes the miss side of the metastable point is as wide as the
  capture side.
* The simulated clock slew is 20 ps, while the layouts' clock pins see 23 to 35 ps at
  900 MHz and 13 to 37 ps at 1 GHz. The simulated load (an INVx1 and 1.1 fF) fits
  ``u_request_sync``, which drives 1.7 fF at 900 MHz and 1.4 fF at 1 GHz. The reset
  synchronizers' first stages drive 0.6 to 0.8 fF, apart from ``u_core_reset_sync`` at 1 GHz
  with 2.7 fF, and ``tau`` was not simulated at these loads.
* The reset cell's metastable point lies 35 ps after the clock edge (RESETN released after
  the edge is still captured). Its Liberty recovery and removal arcs were not compared
  with this point.
* The simulator ran with a relative tolerance of 1e-4 and its other tolerances at their
  defaults, with a 1 ps step limit. The last decade of
  the reset cell (1 fs) grew by 44 ps against 48 ps before it, which suggests that numerical
  error is starting to show there.
* Only the SS models at one temperature were run, with no mismatch or Monte Carlo. A slower
  device corner or a lower supply would raise ``tau``.
* The seven-cycle handshake was counted from the RTL and not measured in simulation.
* The path reports are not remade by the build. When a grade's engine layout is rebuilt, its
  report and the table must be run again. The script checks each report's period against its
  grade, but not that the report is newer than the layout.


Four-way derivative
===================

The four-way derivative is the engine built with four ways per set instead of three. It runs at
900 MHz and keeps the ports, the function, the latency and the throughput of the 900 MHz grade.
Only the capacity changes. A lane holds 32 sets of four ways, which is 128 series, and the
engine holds 512. The RTL of the distributor and the top is unchanged, and the lane is the same
RTL with ``WAYS`` at 4. What a host sees differently is given in *Interface*, section Four-way
derivative. Whatever this section leaves out is as in the 900 MHz grade.

The figures here come from the derivative's first synthesis at every level and from the lane's
first floorplan. The layouts are run 036 for the lane, run 037 for the distributor and run 038
for the top. Their first full pass gave SIGNOFF PASS at every level, and the figures that the
layouts measured are given below where they differ from the plan.

Memories and replacement
------------------------

The rules of `Lane structures`_ give the memories at four ways.

.. list-table::
   :header-rows: 1
   :widths: 26 26 26

   * - structure
     - three ways
     - four ways
   * - directory, insert copy
     - 7 ``fakeregfile_32x46``
     - 9 ``fakeregfile_32x46``
   * - directory, probe copy
     - 7 ``fakeregfile_32x46``
     - 9 ``fakeregfile_32x46``
   * - run memory
     - 8 ``fakeregfile_128x64`` in two banks
     - the same
   * - macros
     - 22 a lane, 88 an engine
     - 26 a lane, 104 an engine
   * - macro area a lane
     - 3,677 um2
     - 18 x 102.144 + 8 x 280.896 = 4,085.8 um2
   * - head array
     - 96 entries
     - 128 entries
   * - set state
     - 32 entries of 3 bits
     - 32 entries of 6 bits

A directory row now carries 384 bits of the 414 that nine macros give, and the last 30 are
written with zeros. Macro ``m`` holds bits ``46m`` to ``46m + 45`` of the row, so macros 0 to 7
hold all key bits. Macro 8 holds only bits 368 to 383, the upper half of way 3's newer
boundary, and the 30 bits of padding. The insert loop uses those bits as write data and not in
a compare, which is why macro 8 can stand farther from the loop than the others (`Lane
floorplan at four ways`_). The run memory keeps its eight macros. Its second bank, which held
only way 2 at three ways, now holds ways 2 and 3 and uses all its rows.

The set state keeps one order bit for each pair of ways, six a set, by the rule of `Lane
structures`_. After inserts to ways 0, 1, 2 and 3 in that order all six bits are 1, and way 0
is the least recently inserted. A further insert to way 0 clears bits ``(0, 1)``, ``(0, 2)``
and ``(0, 3)``. Ways 0, 2 and 3 were then all inserted after way 1, so way 1 is the least
recently inserted, and a new key in this full set replaces it. A set thus takes a fifth new key
by replacing the least recently inserted of its four ways.

First synthesis
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 20 26

   * - level
     - cells
     - registers
     - cell area with scan flops
     - clock at synthesis (estimate)
   * - lane, three ways
     - 16,824
     - 6,006
     - 3,415.4 um2
     - met with 7 ps
   * - lane, four ways
     - 21,627
     - 7,660
     - 4,381.8 um2
     - missed by 20 ps
   * - distributor
     - 14,714
     - 4,732
     - 2,615.2 um2
     - met with 2 ps
   * - top, own cells
     - 5,284
     - 1,357
     -
     - met with 8 ps

The fourth way adds 4,803 cells and 1,654 registers to the lane, close to the 4,619 cells that
the third way added in run 003. Before scan insertion the lane's standard cells take
3,823.4 um2, against 2,977.6 um2 at three ways. The cell area with scan flops is the one that
the sizes below use.

Synthesis estimates that the four-way lane misses the clock by 20 ps. The latest path runs from
the run-memory write data of the insert loop to the entry search, which is the forwarding of a
same-cycle insert's entry into a probe's entry compares. The estimate comes before placement,
and run 036 has to close the path in layout. As at three ways, no stage may be added, because
the latency and the back-to-back inserts to one series must not change.

Sizes at four ways
------------------

The rules of `Sizes and margins`_ apply with the figures of the four-way lane. A lane needs
4,381.8 / 0.54 + 4,085.8 = 12,200 um2 of core and the distributor 2,615.2 / 0.52 = 5,029 um2.
The 3:2 condition then gives a lane height of 72.3 um, which lies between two lane pitches,
69.12 um (a lane of 65.88 um) and 77.76 um (a lane of 74.52 um). Rule 4 rounds down. At
65.88 um the lane's larger area goes into its width, which grows to 189.4 um, and the north
strip has to take 70 um to keep the outline at 3:2. The derivative therefore rounds the lane
height up to the next pitch, which is the one exception to rule 4. The stack then sets the
top's height, and the width that 3:2 leaves over goes to the east column instead of the north
strip.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - figure
     - rounded down (rule 4)
     - rounded up (the derivative)
   * - lane pitch
     - 69.12 um (8 x 8.64)
     - 77.76 um (9 x 8.64)
   * - lane
     - 189.378 x 65.88 um
     - 167.238 x 74.52 um
   * - distributor
     - 19.602 x 273.24 um
     - 17.496 x 307.8 um
   * - top width from its contents
     - 233.82 um
     - 209.57 um
   * - top
     - 233.82 x 350.73 um
     - 221.022 x 331.56 um
   * - width or height taken up
     - north strip 16.2 to 69.93 um
     - east column 10.8 to 22.25 um
   * - top area
     - 82,008 um2
     - 73,282 um2

Rounding up gives a top smaller by 8,726 um2, about 11%. Worked through, the lane's core is
73.44 um tall, so its width is 12,200 / 73.44 = 166.12 um, 166.158 um in whole sites of
0.054 um, and the die is 167.238 x 74.52 um (12,462.6 um2) at a starting utilization of 54.0%.
The stack is 4 x 74.52 + 3 x 3.24 = 307.8 um tall. The distributor's core is 5,029 / 306.72 =
16.40 um wide, 16.416 um in sites, and its die 17.496 x 307.8 um at 51.9%. Across, the top
holds 1.08 + 17.496 + 167.238 + 2 x 6.48 + 10.8 = 209.57 um, and down 1.08 + 307.8 + 6.48 +
16.2 = 331.56 um. At 3:2 the width is 331.56 / 1.5 = 221.04 um, 221.022 um in whole sites,
which leaves 11.45 um over.

The 11.45 um go to the east column, which grows from 10.8 to 22.25 um, or 20.84 um once the
west ports' column (1.404 um) is taken from it as at three ways. The channels stay at 6.48 um,
so that the channel's share of the partition budgets stays. They could not take all of it in
any case, since 6.48 + 11.45 / 2 = 12.20 um would break the limit of 12 um.

The outline is frozen at these figures before the first layout: lane 167.238 x 74.52 um,
distributor 17.496 x 307.8 um and top 221.022 x 331.56 um. The estimates made before synthesis
(about 167.6 x 74.52, 17.4 x 307.8 and 221 x 331.6 um) agree with them within 0.4 um. The
lane's settings name its width, as the released grades do, so that a later synthesis cannot move
it by a site. The distributor's width still follows its measured area. The utilization check holds the lane and the distributor to 54% and 52%
within one point, and the die-area goals join the locked limits after the first full pass.

Lane floorplan at four ways
---------------------------

The insert loop now reads nine insert-copy macros and a head array a third larger. At 74.52 um
a column holds four directory macros, so the insert copy faces the loop's zone from both sides.
The first column is mirrored east to west, which puts its pins on its east face, and the second
column faces it with its pins on the west. Together they hold macros 0 to 7, which carry every
key bit. Macro 8 stands behind, at the south end of the last column. The probe copy runs along
the north edge and the run memory along the south edge, as at three ways. With macro 8 north in
the third column, as first planned, the first three columns east of the zone's west side were all
full height, and detailed routing could not take the wires from the zone east over the second
and third (run 036).

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 20

   * - column
     - north
     - south
     - pins
   * - 0
     - insert copy 0 and 1
     - insert copy 2 and 3
     - east (mirrored)
   * - loop zone
     - insert loop and head array, 27 um
     -
     -
   * - 1
     - insert copy 4 and 5
     - insert copy 6 and 7
     - west
   * - 2 to 9
     - probe copy 0 to 7, one a column
     - run memory, banks 0 and 1 in turn, entries 0 to 3
     - west
   * - 10
     - probe copy 8
     - insert copy 8
     - west

The zone is sized from the flops that sit in it, the loop's registers and the head array's
next-head terms. There are about 2,560 of them at four ways (estimate), which needs about 27 um
of the lane's width, against the 14 um zone at three ways. The lane keeps a 2 um zone on the
west and a 6 um zone on the east, and the nine channels between the other columns come out at
5.12 um in the first floorplan.

The mirrored column breaks the rule that every macro keeps its pins on its west face, placed R0
or MX. The floorplan check therefore changes for the derivative only. It lets the insert-copy
macros alone be placed MY or R180, with their pins on the east face, and the gap that a
mirrored column faces is checked against the zone's width in the settings rather than against
the channel limit. All other macros, and every released level, keep the rule. The check lets
only insert-copy macros 0 to 3 turn, and it fails on them when the derivative's settings leave
the group out (run 036).

Top grid and distributor
------------------------

The top keeps the arrangement of `Top outline`_ at 221.022 x 331.56 um, with the pins, sides,
layers and channels of the 900 MHz grade. Its M7 grid is placed from the derivative's outline.
The strap pairs over the lanes' and the distributor's middles are centred on the middles that a
query of the placed partitions returns, not on offsets written in the settings, because the
released offsets (x 105.783 and 11.742 um) belong to the three-way outline. By the outline they
come to x 109.563 and 10.716 um in the built top (run 038). The reset spine runs along the taller stack and the
wider north strip, and is longer by about 35 um down the east column and 21 um along the north.

The distributor is laid out again from the same RTL, constraints and budgets in its new
outline, because each lane's group of its east pins must face the taller lanes. It is 2 um
narrower than at three ways, so the 580 or so wires across its middle take about 68% of its
vertical tracks at full use, against 61% at 19.5 um (estimate). The congestion map at global
route decides its hold-back on M3 and M5 again, which is 15% at three ways.

Power, budgets and spares
-------------------------

The register files are assumed at 18 x 0.6 + 8 x 1.5 = 22.8 mW a lane, against 20.4 mW at three
ways. The static IR drop keeps its shares of 2% in a partition and 1% at the top.

The partition budgets are those of the 900 MHz grade (`Partition port budgets`_ and `Reset
budgets at 900 MHz`_) with two changes from the derivative's own top. The distributor takes
300 ps of each path to a lane and the channel 100 ps, since the buses to the far lanes of the
taller column took up to 287 ps from the mean clock arrival, while in the built top the lanes'
clocks follow the distributor's by 63 to 75 ps at SS and the channel needs none of its share.
The lane keeps its input delay of 400 ps. The distributor's ``rst_n`` takes 410 ps at most
(the tops took 389.5 to 401.9 ps to its pin) and 20 ps at least, and the lanes' ``rst_n`` keeps
550 and 30 ps (runs 037, 038). Flat timing of the derivative must show all budgets met at both
corners in both modes. In the first full pass it meets every one but the lanes'
``cfg_tolerance`` minimum of 30 ps, whose earliest change at FF comes 0.1 ps after lane 0's mean
clock arrival, because the four-way lanes' trees end later. By the budget rule that minimum
would be 0, a change of the lane's constraints and layout that is left open.

Spare groups follow the rule of `Spare cells`_ at 900 MHz (reach 40.8 um) at every level. The
counts below follow from the frozen outline and are estimates until the layouts place them.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 14 18

   * - level
     - region
     - squares
     - spares with ties
     - share of the estimated cells
   * - lane
     - core, 166.16 x 73.44 um
     - 5 x 2
     - 10 x 18 + 12 = 192
     - 0.7%
   * - distributor
     - core, 16.42 x 306.72 um
     - 1 x 8
     - 144
     - 0.7%
   * - top
     - east column and north strip
     - 8 and 6
     - 70
     - 0.8%

Cell estimates
--------------

A four-way lane is estimated at about 26,000 placed cells. That is the step of about 5,900
placed cells a way of run 003, added once more to its three-way trial placement of 20,228. With
the distributor and the top as placed at three ways, the engine comes to about 134,000. The
sign-off limits are twice each level's estimate, 52,000 cells for the lane, and 44,000 and
20,000 as before for the distributor and the top's own cells. Note that run 003's placements
had no clock tree and no hold repair. Added to the built three-way lane (21,549 placed cells in
release 1.1), the same step gives about 27,500 a lane and about 140,000 for the engine, which
is still well within the limits. As built in the first full pass, the lane places 28,484 cells
(9.6% over the estimate, 1,616 of them hold cells), the distributor 22,190 and the top 9,025 of
its own, spares included, which makes 145,151 for the engine (runs 036 to 038).

Build and bench
---------------

``make DERIVATIVE=4way`` builds any target for the derivative in ``build/4way``, at 900 MHz
only. The RTL is read with the macro ``ASOF_WAYS=4``, which sets the lane's default for
``WAYS``. A macro is used because the sign-off elaborates each level's top with its default
parameters and takes only macro definitions, so a macro is the one setting that reaches the
lane both as a top of its own and inside the engine. The constraints and flow settings of the
derivative carry the suffix ``_4way`` and are read after the level's own. Its sign-off
configurations are ``asof_lane_4way``, ``asof_dist_4way`` and ``asof_engine_4way``, with the
locked limits.

The bench is a patched copy of the locked testbench, made in ``build/4way/src``. The patch sets
the bench's way count to 4 as a constant, so that a derivative built with the wrong macro fails
instead of bending the bench to it. It rewrites the replacement case for five series into one
set, where the fifth replaces the least recently inserted of four and two replaced series come
back, and it lets the insertion orders reach all 24 orders of four ways. The random runs draw
their keys into six sets, 16 keys at three ways. At four ways no set then overflowed and seed 3
made no replacement (592 at three ways), so the patch draws 16 x 4 / 3 = 21 keys, and seed 3
makes 224. The lane model
(`Models`_) holds two ways and is unchanged, so the victim choice at four ways is checked by
the bench alone.


Verification
============

A reference model in SystemVerilog computes each result from the sequence of granted probes
and inserts, by the algorithm in this document. It models the arbiters exactly and
thus knows each request's grant cycle from what the ports saw. The top-level testbench is
written from *Interface* and checks latency, per-port order, insert visibility, resets and
the ring on both revisions. Its workload run measures throughput on a lane-balanced stream
and gives the activity for power. Partitions are tested where they stand in the top. Two
small Murphi models check the ring controller and the lane pipeline (`Models`_). The tests
that cover each review finding are listed in *Design review*.

Models
------

The two models are explored exhaustively by ``make model``. It runs each model as built and
nine variants with a deliberate fault, and it passes only when the models as built find no
error and every faulty variant is caught. A time-out, a crash or a log it cannot read fails
the target. With four threads the whole target takes under five minutes:

.. list-table::
   :header-rows: 1
   :widths: 20 50 14 10

   * - run
     - setting
     - states
     - time
   * - ``ring``
     - the ring controller model as built
     - 0.69 M
     - 9 s
   * - ``lane_collide``
     - the lane model with three keys in one set, all offsets 0, eight inserts
     - 9.4 M
     - 46 s
   * - ``lane_wrap``
     - the lane model with one key, offsets 0 to 2, twelve inserts
     - 14.2 M
     - 86 s

**Ring model.** It holds one node with its output register, the ring side's handshake
state, the ``req`` and ``ack`` synchronizers, the core-state synchronizer, and the core
side's sequence from waiting for a low ``req`` to dropping ``ack``. The host sends READ,
WRITE and reserved requests under two identities, and other engines' requests and responses
pass through. A core access takes any number of ``clk`` edges, and ``clk`` and ``ring_clk``
edges come in any order, so the result holds for every clock ratio. Either reset can assert
at any time and releases once the condition that the minimum length guarantees holds. The
model checks that passing flits are neither lost nor changed, that every response answers
the latest request of its identity, that OK means exactly one access, ADDRESS_ERROR and BUSY
none, and that no request is performed twice. It also checks that the controller always
returns to idle and that each request is answered or lost to a ring reset. It leaves out
addresses, data, the register block's decoding and stop and drain (an access only takes
some number of ``clk`` edges), and hop counts beyond the next engine.

**Lane model.** It holds one set with its directory copies, head array entries, insertion
order and run-memory rows, and the lane's insert and probe stages with the insert loop's
merges and every forwarding path. Each result is compared with an abstract store of every
series' latest eight inserts, both status and entry. The model also checks that each
replacement takes the least recently inserted series, that no macro data read on its own
write edge is used, and that the series held match the store whenever no insert is in
flight, flushes and core resets included. It leaves out the following:

* more than one set, so the set-index compares in the bypasses are not exercised
* more than two ways (the built lane has three, but only the victim choice depends on the
  way count)
* more than one probe in flight, and a flush with requests in flight, which stop and drain
  rules out
* offsets other than 0 in the collision run, and more than one key in the wrap run
* more inserts than the budgets of 8 and 12 in the two runs
* other tolerances, outside probes, the exclusive compare and decreasing timestamps
* arbitration and the result crossbar

**Decisions and counterexamples.** The ring model settled three rules of the controller. The
engine counts as busy while a finished response is held, so a second request is never taken
while the first one's answer waits for a slot. The core side waits for a low ``req`` after
its reset, and the ring side waits for a low synchronized ``ack`` after its own. The last
decision was the minimum reset length, and with resets that were too short the model found
three counterexamples:

a. A core reset shorter than the minimum lets a request be performed after it was answered
   RESET. The core side's wait for a low ``req`` was met by a low sampled before the reset.
b. A ring reset that does not let the ``ack`` synchronizer settle can take a stale ``ack``
   as the answer to a new request.
c. A ring reset shorter than the longest core access lets the old ``ack`` answer a new
   request.

They set what the minimum reset length must cover, as derived under `Resets`_.
