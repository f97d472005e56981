Run 035: the reset bound and the top's hold padding
===================================================

In release 1.3 the 1 GHz top's reset assertion bound fell from +95.9 ps (run 029) to +38.8 ps
in flat timing at SS, and run 031 put that down to a 53 ps delay cell (``HB2xp67``) on
``rst_n`` ahead of the core reset synchronizer. This run traced that cell, and a second one
behind it, to the top's repair on extracted wires, and turned that repair's hold padding off
at the top. Everything was built from release 1.3.1 (commit a2ca17f) in a separate clone that
held the release run's build, so that only the tops were laid out again.

Cause
-----

The synchronizer's ``RESETN`` pins are repaired only on extracted wires, after detailed
routing (``routed_hold_pins``). That repair in the route stage found the removal check at
the second flop, ``u_core_reset_sync.second_stage``, 8.1 ps short at FF and 4.4 ps at SS, the
first row of its table, and put in 70 hold cells. Two of them lie on ``rst_n``: ``hold3014``
(``HB2xp67``) between the port and its input buffer, and ``hold3076`` (``HB1xp67``) at the
second flop's clear. The router's lines and the path are kept in
``tools/logs/reset_removal_repair.txt``.

The check is the flow's stand-in for sign-off's shift mode, where ``rst_n`` is a plain input.
It counts ``rst_n`` from the top registers' mean clock arrival, here the register nearest to
it, and the port gets no common-path credit. The path at FF, before the repair:

.. list-table:: Removal at the second flop, 1 GHz, FF, before the repair (ps)
   :header-rows: 1

   * - point
     - time
   * - reference clock at ``u_counters.g_counter[5].low[11]``, early
     - 176.2
   * - ``rst_n`` through its input buffer to ``RESETN``
     - 188.2
   * - second flop's clock, late (through ``clkbuf_leaf_0_clk`` and its own lead buffer)
     - 173.1
   * - required: clock + 8.0 uncertainty + 15.1 removal
     - 196.3
   * - slack, and the repair's aim with its 10 ps margin
     - -8.1, so 18.1 wanted

The second flop stands at the port beside the synchronizer's output gate, where the reset
cone is placed, so ``rst_n`` reaches its clear 12 ps after the port. Its clock cannot lead
further. At SS it is already 45.7 ps ahead of the registers' mean, and the specification's
limit for a register on a port path is 5% of the period, 50 ps. Two attempts to lead it more
raised the bound, in scratch builds of the top, but failed sign-off's clocks check on that
limit:

.. list-table:: Attempts on the second flop's clock, 1 GHz
   :header-rows: 1

   * - layout
     - reset bound, flat, SS (ps)
     - port skew at SS (ps, limit 50)
   * - release 1.3.1
     - +38.8
     - 45.7
   * - second flop left where placement puts it, beside the first
     - +93.2
     - 52.8
   * - and both flops three buffers nearer the root
     - +132.0
     - 86.0

So one delay cell ahead of the clear is needed at this grade. The second cell is not.
``hold3014`` alone adds 22.7 ps at FF, enough for the margin, and the repair then padded the
clear with ``hold3076``, as it pads every end that meets its margin narrowly. Run again on the same session with the padding off, the repair put in 37 hold
cells instead of 70, one ``HB2xp67`` at the second flop's clear, and left the check at
+12.7 ps. The 900 MHz top has the same cause. Its repair began at -6.9 ps at the same pin,
put ``hold3046`` (``HB2xp67``) between the port and its input buffer and padded the clear with
``hold3152`` (``HB1xp67``, 39.6 ps at SS), among 299 hold cells.

The flow's timing of this check is sign-off's own, within 0.3 ps (+28.7 against +28.4 ps at
FF in the release layout), so no mix of corners is involved, and the specification allows
``rst_n`` no minimum input delay above 0.

Fix
---

The top's settings turn the padding off (``routed_hold_padding 0``), and the route stage passes
that to the router's repair on extracted wires, which then keeps nothing in hand beyond the
10 ps margin. The lanes and the distributor keep the padding and their layouts. The four-way
top reads the top's settings and takes the change too.

Results
-------

Both tops were built again with ``make layout LEVEL=asof_engine THREADS=4`` at each grade on
release 1.3.1's partitions, which were not built again. The top's synthesis ran again, since
the thread count is among its settings, and gave the released netlist byte for byte. The tops
were then timed by ``make flat-timing`` and ``make signoff-flat-eco`` and by the sign-off
command's timing groups for the four top configurations.

.. list-table:: Before (release 1.3.1) and after (ps)
   :header-rows: 1

   * - figure
     - 1 GHz before
     - 1 GHz after
     - 900 MHz before
     - 900 MHz after
   * - reset bound, flat, func, SS, base (ECO)
     - +38.8 (+38.8)
     - +78.6 (+78.6)
     - +61.6 (+61.6)
     - +98.4 (+98.4)
   * - reset bound, flat, func, FF
     - +271.3
     - +290.2
     - +318.5
     - +336.1
   * - ``rst_n`` paths' hold, flat, shift, SS / FF
     - +65.4 / +29.3
     - +32.7 / +13.4
     - +72.4 / +28.5
     - +43.8 / +14.4
   * - flat setup at SS / hold at FF, base (ECO)
     - +4.4 / +10.0 (+4.2 / +10.0)
     - +4.4 / +10.0 (+4.2 / +10.0)
     - +16.1 / +10.3 (+16.1 / +10.3)
     - +16.1 / +10.3 (+16.1 / +10.3)
   * - top, setup / hold (sign-off)
     - +34.9 / +10.8
     - +34.9 / +10.3
     - +50.0 / +9.1
     - +50.0 / +9.1
   * - ECO top, setup / hold (sign-off)
     - +34.9 / +7.8
     - +34.9 / +7.8
     - +50.0 / +9.0
     - +50.0 / +9.0
   * - removal at the second flop, shift, SS / TT / FF (sign-off)
     - +63.9 / +41.4 / +28.4
     - +31.2 / +18.5 / +12.4
     - +76.4 / +47.0 / +30.2
     - +43.2 / +22.7 / +14.0
   * - second flop's port skew at SS (sign-off)
     - 45.7
     - 45.7
     - 44.1
     - 44.1
   * - the top's hold cells (``make cell-counts``)
     - 151
     - 118
     - 372
     - 115
   * - delay cells between ``rst_n`` and the second flop's clear
     - 2
     - 1
     - 2
     - 1

The partitions' ``rst_n`` minimum delays keep their margins (1 GHz 22.6 and 23.8 ps, 900 MHz
27.6 and 19.4 ps at FF), since the second flop's clock did not move. The sign-off runs gave
PASS for corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions in all
four configurations, and the top's layout checks (floorplan, utilization, scan chains, threshold
share, hold buffers) passed at both grades. The routes ended with no violation.

Both released tops change (900 MHz and 1 GHz), and so does the GDS of each exclusive-compare
top, which is the base top's database with the ECO lane. They are not signed off again. The
next release run signs them off under release 1.3.1's margin floors.

The four-way top's first layout, made before this change, has the same cause. Its repair began
at -15.0 ps at the second flop's clear and put an ``HB3xp67`` and a padded ``HB1xp67`` there,
among 1,109 hold cells. Its route stage, run again in a scratch folder from that layout's
clock-tree database with the padding off, put the ``HB3xp67`` alone (+13.3 ps at FF) among 319
hold cells. The derivative's next ``make layout`` takes the change, since the route stage's
inputs changed.

Not run: the rest of the sign-off command on the new tops (function, logic, layout, decks and
the project's checks, among them DRC, LVS, IR drop and equivalence), the exclusive-compare tops'
GDS, the scan shift and reset simulations, the hand-off views with the integration tables, and
the four-way top as a whole. A weakness remains: the second flop keeps only 4.3 ps of its
port-skew limit at SS at 1 GHz, so a later draw of the tree may fail that limit, and a smaller
lead would then ask for more delay ahead of the clear.
