Run 023: the reset assertion bound at 1 GHz
===========================================

The bound asks that ``rst_n`` falling reaches every register and the ready outputs within one
core cycle. Its longest path runs through the core reset synchronizer's asynchronous clear,
the synchronizer's output gate, the west channel and the distributor's reset pin to the ready
outputs, whose outside budget leaves 550 ps of the 1,000. On the released layouts it missed by
92.7 ps into the lanes and 20.2 ps at the ready outputs (run 021).

Partitions
----------

Each partition's ``rst_n`` got a budget of its own in its constraints and its sign-off
configuration, ahead of the general entry: at most 330 ps outside the distributor and 550 ps
outside a lane, and a minimum of 30 and 55 ps, from the released layouts' flat timing (the
earliest release at the pins was 40.8 and 68.8 ps after the partitions' mean clock arrival,
shift mode, FF). The lanes' own hold repair then put no delay cells on the ``rst_n`` net, and
every path into the lanes kept +208.2 ps or more in the first flat run (-92.7 ps before).

Top
---

Four layouts of the top followed. Each was timed flat with the partitions of the moment.

.. list-table:: Flat timing, func, SS and FF (ps)
   :header-rows: 1

   * - top
     - reset bound, SS
     - delay ahead of the clear, SS
     - lanes' ``rst_n``, earliest at FF
     - distributor's ``rst_n``, earliest at FF
   * - removal repaired on extracted wires only
     - -69.3
     - 146
     - 91.4
     - 81.0
   * - synchronizer two buffers nearer the root
     - -32.1
     - 140
     - 76.5
     - 58.7
   * - three buffers, the clear timed in the repairs
     - +153.3
     - 0
     - 39.6
     - 25.9
   * - two buffers, the clear timed in the repairs
     - +113.3
     - see below
     - 67.8
     - 50.8

The top's removal repair is the cause of the delay ahead of the clear. Sign-off times the
synchronizer's removal in the shift mode, against the top's mean clock arrival, with no
common-path credit for the port. After the tree the flow's estimate put the synchronizer's
flops 29 ps behind the mean at FF, and the delay cells it placed then cost 233 ps at SS in
release 1.1. Repairing the removal on extracted wires alone still placed 146 ps, because the
slow corner, where the port gets no credit, asks for it. Clocking the two flops earlier takes
that need away, but it also moves the synchronizer's release earlier at the partitions' pins
by about 18 ps a buffer at FF. Three buffers broke both partitions' minimum delays, two keep
them with 22.8 and 20.8 ps to spare.

The second top still missed by 32.1 ps although the flow reported +43.6 ps. The flow's timer
did not propagate through asynchronous clears, so its repairs saw only the bypass gate of the
synchronizer and left slow cells on the true path. The grade's top now enables those arcs in
its repairs, with hold from ``rst_n`` through the clears left out, as sign-off's functional
constraints leave it. The repairs also count ``rst_n`` from the registers' mean arrival, for
its removal, and so the bound gets the port's late arrival added (315 ps at SS). An attempt to
count only the maximum from the clock's edge failed: with two input delays on the port, one of
them with a reference pin, the timer applied the reference pin's latency to both.

With the partitions' minimum delays settled at 45 ps (lanes) and 30 ps (distributor), the
lanes were built again. Flat timing of the fourth top then passed in both modes at both
corners: setup +1.8 ps (inside the lanes), hold +10.1 ps at FF, the reset bound +113.3 ps.
