=========
Interface
=========

Seen from outside, the engine (``asof_engine``) has four probe ports and four insert ports
that accept requests with a valid and ready handshake on ``clk``, four result ports that
carry one result per accepted probe, and a register ring on ``ring_clk`` through which a
host reads and writes the registers. This document gives everything that can be observed at
those ports, and the outcome wherever two requests meet on one series, set, register or
ring slot. How the design produces it is explained in *As-of join probe engine
specification*, which we call the specification below. A four-way derivative of the
engine differs from it only in capacity (`Four-way derivative`_).

All ports are single bits or packed vectors. Timestamps, offsets, deltas and the tolerance
are unsigned.


Ports
=====

``N`` runs from 0 to 3. The last column gives the value that an output shows while the
reset of its domain is asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 44 20

   * - port
     - width
     - dir
     - meaning
     - value in reset
   * - ``clk``
     - 1
     - in
     - core clock, 1.111 ns
     - 
   * - ``ring_clk``
     - 1
     - in
     - register ring clock, 5.0 ns, asynchronous to ``clk``
     - 
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous
     - 
   * - ``ring_rst_n``
     - 1
     - in
     - ring reset, active low, asynchronous
     - 
   * - ``probe<N>_valid``
     - 1
     - in
     - a probe is offered
     - 
   * - ``probe<N>_ready``
     - 1
     - out
     - the port accepts a probe at the next rising edge of ``clk``
     - 0 (core reset)
   * - ``probe<N>_key``
     - 64
     - in
     - key of the series to search
     - 
   * - ``probe<N>_ts``
     - 64
     - in
     - probe timestamp
     - 
   * - ``probe<N>_tag``
     - 16
     - in
     - returned unchanged with the result
     - 
   * - ``insert<N>_valid``
     - 1
     - in
     - an insert is offered
     - 
   * - ``insert<N>_ready``
     - 1
     - out
     - the port accepts an insert at the next rising edge of ``clk``
     - 0 (core reset)
   * - ``insert<N>_key``
     - 64
     - in
     - key of the series
     - 
   * - ``insert<N>_ts``
     - 64
     - in
     - insert timestamp
     - 
   * - ``insert<N>_row``
     - 32
     - in
     - row ID that probes return when they find this entry
     - 
   * - ``result<N>_valid``
     - 1
     - out
     - a result for a probe accepted on probe port ``N``
     - 0 (core reset)
   * - ``result<N>_tag``
     - 16
     - out
     - the probe's tag
     - 0 (core reset)
   * - ``result<N>_row``
     - 32
     - out
     - row ID of the entry found, or 0
     - 0 (core reset)
   * - ``result<N>_delta``
     - 32
     - out
     - probe timestamp less entry timestamp, or 0
     - 0 (core reset)
   * - ``result<N>_status``
     - 3
     - out
     - status code (`Status codes`_)
     - 0 (core reset)
   * - ``ring_in_valid``
     - 1
     - in
     - a flit arrives in this ``ring_clk`` cycle
     - 
   * - ``ring_in_data``
     - 64
     - in
     - the arriving flit
     - 
   * - ``ring_out_valid``
     - 1
     - out
     - a flit leaves in this ``ring_clk`` cycle
     - 0 (ring reset)
   * - ``ring_out_data``
     - 64
     - out
     - the leaving flit
     - 0 (ring reset)
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, 0 in functional mode
     - 
   * - ``test_mode``
     - 1
     - in
     - passes ``rst_n`` and ``ring_rst_n`` around their synchronizers, 0 in functional
       mode
     - 
   * - ``scan_in[8:0]``
     - 9
     - in
     - scan chain inputs
     - 
   * - ``scan_out[8:0]``
     - 9
     - out
     - scan chain outputs, not defined in functional mode (low in the RTL, which has no
       chains)
     - 

All outputs are checked in each cycle. When ``result<N>_valid`` is low, the other
``result<N>_*`` outputs are zero. When ``ring_out_valid`` is low, ``ring_out_data`` is zero.
Both rules hold in every cycle, including the one in which a reset asserts.


Probes, inserts and results
===========================

A probe or insert transfers at a rising edge of ``clk`` at which its valid and ready are
both high. Before it transfers, a sender may drop valid or change the request. Ready does not
depend on valid in the same cycle. The rule for ready, and the rules that decide in which
cycle each request is granted to its lane (the grant cycle), are in the specification,
section Distributor. The key decides the lane as given in the
specification, section Key hash.

**Result timing.** Counting the acceptance edge as edge 0, the result of a probe that is
granted in its first eligible cycle is valid for one cycle right after edge 10. A probe that
waits for its lane is granted in a later cycle ``c``, counted by the edge that starts it, and
its result is valid right after edge ``c + 9``. So each result takes 10 cycles unless its
lane was contended.

**Order.** Each result port carries the results of its own probe port only, in the order in
which the probes were accepted, and at most one a cycle. Results of different ports bear no
order to each other beyond what the timing rule gives.

**Results.** The result of a probe is computed by the algorithm in the specification,
section Probe, from the inserts that its lane applied in grant order up to and including the
probe's own grant cycle. ``result<N>_tag`` is the probe's tag whatever the status. Row and
delta are given for ``HIT`` and ``STALE`` and are zero otherwise. Delta is the probe's
window offset less the entry's, which equals the difference of the two timestamps.

**Insert order.** The timestamps of a series must not decrease in the order in which its
inserts are granted. Inserts on different ports can be granted in either order, whatever
their order of acceptance, so a series must use one insert port. One port keeps its order
and still takes an insert every cycle. A series whose timestamps decrease in grant order
gets only the weaker promise of the specification, section Decreasing timestamps.

**Window.** A probe whose timestamp lies outside the window returns ``OUT_OF_WINDOW`` at the
normal time. An insert outside the window is accepted, counted in INSERTS_ACCEPTED and
INSERTS_DROPPED, and has no other effect. The window is defined in the specification,
section Window and offsets.

**Throughput.** Each lane takes one probe and one insert per cycle, so with keys spread
evenly over the lanes the engine accepts 8 requests a cycle.

Status codes
------------

.. list-table::
   :header-rows: 1
   :widths: 8 20 50 10

   * - code
     - name
     - meaning
     - row, delta
   * - 0
     - ``HIT``
     - an entry was found and delta is at or below TOLERANCE
     - given
   * - 1
     - ``STALE``
     - an entry was found and delta is above TOLERANCE
     - given
   * - 2
     - ``NO_SERIES``
     - the key is not held
     - zero
   * - 3
     - ``BEFORE_HISTORY``
     - the key is held but no searched entry is at or before the probe's timestamp
     - zero
   * - 4
     - ``OUT_OF_WINDOW``
     - the probe's timestamp is outside the window
     - zero

Codes 5 to 7 are never returned.


Registers
=========

The registers are reached over the register ring with a 16-bit word address. Each register
is 32 bits wide. They are in the core domain and take their reset values on a core reset. A ring reset
leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 14 46

   * - address
     - name
     - access
     - reset
     - meaning
   * - ``0x0000``
     - WINDOW_BASE_LO
     - RW
     - ``0x0000_0000``
     - A write makes the base ``{staged high half, data}`` and flushes all lanes. A read
       returns ``base[31:0]``.
   * - ``0x0001``
     - WINDOW_BASE_HI
     - RW
     - ``0x0000_0000``
     - A write stages the high half and has no other effect. A read returns
       ``base[63:32]`` in force, not the staged value.
   * - ``0x0002``
     - TOLERANCE
     - RW
     - ``0xFFFF_FFFF``
     - a found entry is ``HIT`` when delta is at or below this value
   * - ``0x0004 + n``
     - LANE_CONTROL n (n = 0 to 3)
     - RW
     - ``0x0000_0000``
     - controls lane ``n``, bits below
   * - ``0x0010 + 2k``
     - COUNTER k LO (k = 0 to 9)
     - RO
     - ``0x0000_0000``
     - bits [31:0] of counter ``k``. The read also copies bits [47:32] of counter ``k``
       into the snapshot.
   * - ``0x0011 + 2k``
     - COUNTER k HI (k = 0 to 9)
     - RO
     - ``0x0000_0000``
     - bits [15:0] hold the snapshot from the latest LO read of any counter, bits [31:16]
       read 0

Every other address (``0x0003``, ``0x0008`` to ``0x000F`` and ``0x0024`` upward), and any
write to a read-only register, is answered with status ADDRESS_ERROR and changes nothing.
Such an access does not stop traffic.

.. list-table::
   :header-rows: 1
   :widths: 10 14 60

   * - LANE_CONTROL bit
     - name
     - meaning
   * - 0
     - FLUSH
     - Writing 1 clears all series of lane ``n``. Reads 0.
   * - 1
     - EXCLUSIVE
     - In the base revision it reads 0 and writes are ignored. In the revision with the
       exclusive compare it can be read and written, resets to 0, and 1 makes lane ``n``
       skip entries whose timestamp equals the probe's (`Exclusive compare revision`_).
   * - 31:2
     -
     - read 0, writes ignored

The staged high half of the window base resets to 0, is not readable, and stays staged after
a low-half write. A later low-half write alone reuses it. Moving the base from
``0x0000_0000_FFFF_0000`` to ``0x0000_0001_0000_0000`` is a write of 1 to WINDOW_BASE_HI and
then a write of 0 to WINDOW_BASE_LO. The base changes once, at the second write, and the
lanes are flushed once.

Writes and traffic
------------------

Every write to a writable register (the high-half staging included) stops and drains the
engine before it takes effect. All eight readies fall. Probes accepted before they fell are
answered with the settings and store that were in force before the write, and probes
accepted after they rise again see the new ones. For a flush or a base write this means
that inserts accepted before the readies fell are cleared and inserts accepted afterwards
are kept. The number of cycles for which the readies stay low is not fixed, since it depends
on the requests queued in the distributor. The write's response is sent after the write has
taken effect. Reads do not stop traffic.

Counters
--------

Each counter is 48 bits, wraps, and is cleared by a core reset. It adds the number of events
of its kind in each ``clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 12 48

   * - k
     - name
     - LO address
     - HI address
     - counts
   * - 0
     - PROBES_ACCEPTED
     - ``0x0010``
     - ``0x0011``
     - probe transfers (0 to 4 a cycle)
   * - 1
     - INSERTS_ACCEPTED
     - ``0x0012``
     - ``0x0013``
     - insert transfers (0 to 4 a cycle), dropped inserts included
   * - 2
     - HITS
     - ``0x0014``
     - ``0x0015``
     - results with status ``HIT``
   * - 3
     - STALE
     - ``0x0016``
     - ``0x0017``
     - results with status ``STALE``
   * - 4
     - NO_SERIES
     - ``0x0018``
     - ``0x0019``
     - results with status ``NO_SERIES``
   * - 5
     - BEFORE_HISTORY
     - ``0x001A``
     - ``0x001B``
     - results with status ``BEFORE_HISTORY``
   * - 6
     - OUT_OF_WINDOW
     - ``0x001C``
     - ``0x001D``
     - results with status ``OUT_OF_WINDOW``
   * - 7
     - INSERTS_DROPPED
     - ``0x001E``
     - ``0x001F``
     - inserts dropped as outside the window
   * - 8
     - REPLACEMENTS
     - ``0x0020``
     - ``0x0021``
     - inserts that replaced a valid way (0 to 4 a cycle)
   * - 9
     - STALL_CYCLES
     - ``0x0022``
     - ``0x0023``
     - cycles in which some eligible probe or insert was not granted (0 or 1); an insert
       outside the window is not eligible

Each result is counted once. A counter lags its events by two ``clk`` edges. The event of a
transfer is its acceptance edge, of a result edge 9 of its probe, of a stall or a dropped
insert the edge that ends its cycle in stage B, and of a replacement edge 5 of its insert,
with edges numbered as in the specification, section Pipeline. A read
captures it on one edge while the request is on the core side and returns the exact count
held at that edge. Which edge that is, and so which of the latest events the count
includes, is free. A counter read under traffic therefore lies between the counts before the
request was sent and after its response came back. One snapshot serves all counters. A
host that reads a 48-bit value reads LO and then HI of the same counter, with no other LO
read in between.


Register ring
=============

The ring carries one 64-bit flit per ``ring_clk`` cycle. ``ring_in_valid`` low means an
empty slot, and ``ring_in_data`` is then ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 16 60

   * - bits
     - field
     - meaning
   * - [63:60]
     - hop count
     - in a request, the number of engines still to pass before the target
   * - [59:58]
     - opcode
     - 0 READ, 1 WRITE, 2 RESPONSE, 3 reserved
   * - [57:56]
     - status
     - the response status (0 OK, 1 ADDRESS_ERROR, 2 BUSY, 3 RESET), zero in a request
   * - [55:48]
     - zero
     - sent as zero, passed on unchanged
   * - [47:32]
     - address
     - register word address
   * - [31:0]
     - data
     - write data in a WRITE, any value in a READ request, echoed in a BUSY or RESET answer;
       read data in a READ's OK response, the write data echoed in a WRITE's OK response

A response built by the engine is the request flit with opcode RESPONSE and its status
filled in. It keeps the request's hop count, which is 0, and bits [55:32]. Its data field is
the register value for a READ answered OK, zero for a READ that the engine took and
answered ADDRESS_ERROR (an unmapped address), and the request's data field in all other
cases.

Node behaviour
--------------

Each flit that the node sends leaves through a register, one ``ring_clk`` cycle after the
flit it replaces arrived. In each cycle the node acts on the arriving flit as follows.

1. A RESPONSE is passed on unchanged.
2. A request (READ, WRITE or reserved) with hop count other than 0 is passed on with the hop
   count less one.
3. A request with hop count 0 is for this engine. It is answered at once, in the slot in
   which it arrived, with RESET if the core is in reset as the ring side sees it, else with
   BUSY if the engine is busy, else with ADDRESS_ERROR if its opcode is reserved. Otherwise
   the engine takes it and the slot leaves empty.
4. When a taken request has been carried out, its response waits for the first cycle in
   which no flit arrives, and leaves in that slot.
5. With no flit arriving and no response waiting, the slot leaves empty.

The engine is busy from the cycle in which it takes a request until its response has left
and the handshake between the clocks has closed. The handshake closes by the fourth rising
edge of ``ring_clk`` after the response leaves, so a request that arrives at that edge can
still be answered BUSY, and one that arrives later is not. After a ring reset the engine is
also busy until a core access left over from before the reset has closed its handshake. A
host retries a request that was answered BUSY.

Each engine has at most one request outstanding. Register accesses take a time that is not
fixed, because they cross between clocks and a write waits for the engine to drain.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one series, set, register or
slot. Grant cycles follow from port activity by the rules in the specification, section
Distributor. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 34 60

   * - case
     - outcome
   * - probe and insert of one series, granted in the same cycle
     - The probe sees the insert.
   * - insert granted one cycle (or more) before the probe
     - The probe sees the insert.
   * - insert granted one cycle (or more) after the probe
     - The probe does not see the insert.
   * - probe and insert of one series accepted on the same edge, lane not contended
     - Both are granted in the next cycle, so the probe sees the insert. If the insert is
       accepted one edge later, the probe does not see it.
   * - inserts of one series in consecutive grant cycles
     - Both are applied in grant order without a stall. One series can take an insert every
       cycle.
   * - inserts of one series on two insert ports
     - The lane applies them in grant order, which the ports' queues and the round-robin
       decide, not in order of acceptance, and each probe's result follows that order
       exactly. The rule for such a series is under Insert order in `Probes, inserts and
       results`_.
   * - two inserts to one lane in one cycle (any series or set)
     - One is granted a cycle. The other waits in its port and is granted later by the
       round-robin.
   * - inserts of several series to one set
     - Applied in grant order. A new series takes the lowest-numbered free way, and in a
       full set of three ways it replaces the way least recently inserted (any insert
       counts, hit or new). For example, new series A, B and C take ways 0, 1 and 2 in
       that order, and then A takes another insert. A new series D then replaces B in way
       1, and B, inserted again, replaces C in way 2.

       In the four-way derivative a full set holds four ways, and a fifth new series
       replaces the least recently inserted of the four. After A, B, C and D take ways 0
       to 3 and A takes another insert, a new series E replaces B in way 1, and B, inserted
       again, replaces C in way 2.
   * - probe of a series that an insert replaces
     - A probe granted before the replacing insert's grant cycle is answered from the old
       series. A probe granted in that cycle or later returns ``NO_SERIES``.
   * - probes of one lane from several ports in one cycle
     - One is granted a cycle by the round-robin and the others wait in their ports. Each
       result goes to its own port, at the time its grant gives.
   * - probe or insert against any register write
     - The write stops and drains the engine (`Writes and traffic`_). Requests accepted
       before the readies fell see the old setting, those accepted after see the new one.
       This holds for TOLERANCE, the window base, a flush and the exclusive bit alike.
   * - probe or insert against a register read
     - No effect on traffic. The cycle at which a counter is sampled is free.
   * - two ring requests for one engine
     - The second, if it arrives while the engine is busy, is answered BUSY at once. Register
       accesses to one engine are therefore carried out one at a time, in the order taken.
   * - ring requests for different engines
     - Independent. Each engine has its own outstanding request.
   * - a finished response and an arriving flit in the same cycle
     - The arriving flit (passed on, or answered at once) takes the slot. The response waits
       for the first cycle with no arriving flit. A host that fills every slot delays
       responses until it leaves one empty.
   * - reserved opcode for this engine
     - ADDRESS_ERROR at once, unless the core is in reset (RESET) or the engine is busy
       (BUSY).
   * - LO read of one counter, then LO read of another before the HI read
     - The HI read returns the second counter's high bits.
   * - core or ring reset against traffic and ring accesses
     - See `Resets`_.


Resets
======

Each reset may assert at any phase of its clock and must stay low for at least **16
cycles of ring_clk (80 ns)**, alone or together with the other. This is the minimum reset
length. The specification, section Resets, explains why it suffices. Shorter resets are not
supported.

**Core reset alone** (``rst_n`` low).

* All probe and insert readies and all result outputs fall to zero within the ``clk``
  cycle in which ``rst_n`` falls, and no transfer takes place until the reset ends.
* All probes and inserts in flight are dropped, and the result of a probe accepted before the
  reset never appears.
* All series are cleared, the registers take their reset values (the staged high half
  included), the counters and the snapshot are cleared, and the arbiter pointers return
  to 0.
* A request for this engine that arrives on the ring while the core is in reset is answered
  RESET at once. A request that has been taken but whose response the ring side has not yet
  received is answered RESET, in the first empty slot like any finished response. This
  holds also when the ring side sees the core's answer and the reset on the same
  ``ring_clk`` edge. A RESET answer means that nothing of the access survives, because a
  write applied before the reset is undone by it. A response that the ring side has already
  received leaves as it is.

**Ring reset alone** (``ring_rst_n`` low).

* ``ring_out_valid`` and ``ring_out_data`` fall to zero within the ``ring_clk`` cycle in
  which ``ring_rst_n`` falls. Arriving flits are ignored, so a flit that was in
  this node, or that arrives during the reset, is lost and the host must time out.
* A register access that the core side has already taken is carried out, and its response
  is discarded. A write therefore takes effect although no response comes back.
* Probes, inserts, results, registers and counters are not affected.

**Both resets** together have both sets of effects. The order of release is free. While the
ring side is out of reset and the core is not, requests for this engine are answered RESET.

**First access after each reset.**

* After a core reset, each ready rises right after the third rising edge of ``clk`` that
  follows the rise of ``rst_n``, or the fourth when the rise falls within the
  synchronizer's resolution window. The first transfer can take place at the next edge.
  The first probes return ``NO_SERIES`` because the store is empty.
* After a core reset, a request for this engine present at the first two rising edges of
  ``ring_clk`` after ``rst_n`` rises is still answered RESET. From the third edge on (the
  fourth when the rise falls within the synchronizer's resolution window) requests are
  served normally.
* After a ring reset, the node handles flits from the third rising edge of ``ring_clk``
  after ``ring_rst_n`` rises (the fourth within the resolution window). A flit present at
  an earlier edge is ignored and lost, like one that arrives during the reset. When the
  reset lasted at least the minimum length, the first request for this engine is served
  normally, not answered BUSY.
* After both resets the rules above apply together.


Exclusive compare revision
==========================

The engine ships in two revisions, which differ only in LANE_CONTROL bit 1. In the base
revision the bit reads 0 and all lanes compare inclusively. In the revision with the
exclusive compare the bit can be written, resets to 0, and when it is 1 that lane returns
the latest entry strictly before the probe's timestamp. The exact compares are given in the
specification, section Exclusive compare (pending revision). Like any other write, a change of the bit stops and
drains the engine. Each probe is therefore answered wholly in the mode in force when it was
accepted. Every write to a lane's LANE_CONTROL sets the bit from bit 1 of the data, so a
flush that keeps the lane exclusive is a write of 3, and a write of 1 flushes the lane and
makes it inclusive again.

For example, a series that took inserts at offsets 10, 20 and 20 answers a probe at 20 with
the second entry at 20 (delta 0) when inclusive, and with the entry at 10 (delta 10) when
exclusive. With the offsets 10 to 90 of the specification's worked example, a probe at 90
returns 90 when inclusive and 80 when exclusive.


Four-way derivative
===================

The four-way derivative has the ports, registers, counters, status codes, result timing,
throughput and register ring described above. Only its capacity differs. Each lane holds 32
sets of four ways instead of three, so the engine keeps the eight latest inserts of up to 512
series (128 a lane) instead of 384 (96 a lane). The key still decides the lane and the set
as given in the specification, section Key hash. A new series that finds its set full
replaces the least recently inserted of four ways, as in the example under `Requests that
meet`_.

No register or counter depends on the number of ways. LANE_CONTROL, the counters and the
snapshot keep their addresses and fields, and REPLACEMENTS counts the same events. With one
more way a set, the same inserts cause at most as many replacements as in the three-way
engine. Nothing that a host
can read tells the derivative apart from the three-way engine, so software that relies on the
capacity must know which of the two it drives.
