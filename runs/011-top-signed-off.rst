Run 011: the top's open items closed
====================================

Run 009 left the top with three open items: 812 DRC markers of rule M4.W.3, flat timing of the
whole hierarchy, and no recorded figures. This pass fixed the first two in the flow and the
constraints, rebuilt every level from the committed files, and ran the sign-off command whole
on each level. No RTL changed.

Register-file rails
-------------------

The 812 markers all sat on the lane's bar vias from its macro straps (M5) down to the register
files' M4 rails. In the lane's own run the rails come from the macros' LEF pins and cover the vias'
M4 pads. At the top the register files inside the lane GDS are empty, so each pad stood alone, and a
pad of 0.216 x 0.096 um has vertical edges of 0.096 um, an even multiple of the minimum width.

The finish stage now draws each register file's M4 supply rails on their nets in the partition's
own layout (1,012 in a lane). The first version drew them whole. The next top run had no M4.W.3
marker, but 270 of M4.S.2 (M4 end-to-end spacing under 40 nm)::

    fail rule/M4.S.2: 270 of 'Min. horizontal spacing between M4 : 40nm' at (96.14, 215.72) ...

A ``fakeregfile_128x64`` rail starts 24 nm from the macro's signal pins, and the routes that end on
those pins stood 24 nm from the drawn rail. The drawn rails now stop 0.2 um short of both ends,
which still covers every via. The lane's placement, routing and timing are unchanged by either
version, and its whole run still passes with its recorded figures.

Reset bound
-----------

Flat timing of run 009 missed by -180.7 ps at SS, all on ``rst_n`` into the partitions'
synchronous resets under the one-cycle bound on the reset's assertion. That bound ignores the
clock latency at the registers, but the reset's zero input delay counted from the registers' mean
clock arrival, as every port budget does, so the bound lost the top's latency (302 ps at SS). The
bound should be the delay from the port alone, so the input delay now names the clock without a
reference pin.

The flow repairs the resets' removal, which sign-off times only in the shift mode, with the
functional constraints. Counted from the clock's edge, removal at the reset synchronizers asked for
700 ps of hold buffers, which then broke the setup bound. So the flow moves each reset back onto
the mean clock arrival for its repairs, as the shift mode counts it. The flow's exceptions are now
one procedure, used by the clock tree and routing stages. The lane and the distributor rebuild
byte for byte with it.

Flat timing
-----------

Port budgets count from the mean clock arrival at the registers, and at the top's sign-off those
are the top's own registers, since the partitions' registers sit behind their views. Flat, the
lanes' registers move the mean later, and every port path with it. Flat timing now holds each port
delay to the top's own reference, and prints both means::

    # port reference, clk at u_counters.g_counter[7].low[14]$_SDFF_PP0_/CLK: mean of 1156 top registers 301.0 ps, of all registers 345.8 ps

It also times the synchronizers' asynchronous clear, which the timer leaves out unless asked. That
clear is the reset's real assertion path, and without it the bound saw only the bypass gate's
consensus term. The check fails on a port delay that it cannot read and on constraints without
any reference pin, which was seen once with constraints read before the clock tree.

.. list-table:: Worst slack of the engine (ps), flat, on this pass's layout
   :header-rows: 1

   * - mode and corner
     - setup, before
     - hold, before
     - setup, after
     - hold, after
   * - func SS
     - -180.7
     - +20.7
     - +2.9
     - +20.7
   * - func FF
     - +215.6
     - -7.4
     - +304.8
     - +10.0
   * - shift SS
     - +3533.9
     - +20.7
     - +3313.6
     - +20.7
   * - shift FF
     - +3739.0
     - -7.4
     - +3636.9
     - +10.0

"Before" is run 009's layout and check. The worst func SS path is now ``rst_n`` through the core
reset synchronizer's clear into lane 3's set-order registers, at +2.9 ps. Against the mean over
all registers instead, this layout would miss by -15.4 ps setup at SS on ``insert1_valid`` into the
distributor's idle register, and by -7.4 ps hold at FF on the result outputs. Those two figures
come from the previous version of the check, run on the same files.

Sign-off
--------

Every level then passed a whole run of the sign-off command on the rebuilt layouts. The lane's
and the distributor's figures equal their recorded ones (runs 007 and 008), and the top's whole run
was made with ``--record``::

    SIGNOFF PASS asof_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS asof_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The distributor's files are byte for byte those of its recorded run 008, so its passing run stands.

.. list-table:: Sign-off figures by level (clock figures at SS; port skew is the worst corner)
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - IR drop
     - clock insertion (ps)
     - skew (ps)
     - port register skew (ps)
   * - asof_lane
     - +49.7
     - +8.6
     - 0.53% of 2%
     - 247.3
     - 42.9
     - 18.6
   * - asof_dist
     - +10.3
     - +9.1
     - 0.87% of 2%
     - 242.9
     - 22.3
     - 15.5
   * - asof_engine
     - +33.2
     - +11.9
     - 0.87% of 1%
     - 304.4 (``ring_clk`` 61.8)
     - 20.4
     - 12.9

The top's worst setup path is ``insert1_valid`` into the distributor's pin, its worst hold +11.9 ps,
and it draws 564 mW with the partitions' own figures (137.6 mW a lane).

Rebuild from a clean checkout
-----------------------------

``make signoff`` on a fresh clone of commit f5cdffb rebuilt every level to GDS and ran the sign-off
command and the project's scripts::

    SIGNOFF PASS asof_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS asof_dist: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS asof_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    14 passed, 0 failed

The final netlists, DEF, GDS and parasitics of all three levels were byte for byte those above, and
the top's record check passed against the figures recorded here.

DRC on a second draw
--------------------

The deck runs on a sample of windows. A second draw (``--seed 2``) of the drc check alone, on the
same layouts, passed at each level: 120 more of the top's 600 windows and 36 of the lane's 112,
and 36 of the distributor's 56.

Left open or unchecked
----------------------

* DRC ran on two of the sign-off command's samples of windows, not on the whole of any die.
* The margins are thin in two places: +2.9 ps on the reset bound in flat timing at SS, and +8.6 ps
  of hold inside the lane, which flat timing reads 1.5 ps better (+10.1 ps at FF).
* The ECO is not started.
