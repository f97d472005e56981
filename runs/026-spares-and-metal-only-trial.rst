Run 026: spare cells and a metal-only ECO on the 1 GHz lane
=============================================================

Before rebuilding every level we tried the whole scheme on one lane of the 1 GHz grade: spare
groups placed by a layout stage of their own, the exclusive compare connected to the compare
group's spares, the changed nets routed with every other wire held, and the sign-off command's
frozen and equivalence checks on the result.

The spares stage (``flow/spares.tcl``) runs after the first global placement and before the
scan stitching. In this trial it placed 8 partition groups of 18 cells on a 4 by 2 grid (a
reach of 44.1 um, later revised, run 029) and the two parts of the compare group, 156 cells in
all. Its gate and the finishing stage's compared the count of each kind with the plan, and the
floorplan check that CI runs failed on ``4_place``, before the spares, with every kind at 0
placed. The spare flops went into the chains (3,011 and 3,012 flops against 3,003 each before).

The first tries failed in small ways, each mended in the flow or the ECO script:

* The stage stopped with ``ODB-0369`` (a pin of a kept instance cannot be connected), so the
  spares are kept only after their ties are connected.
* The netlist reader of the sign-off command stopped on ``spare_compare_pins_tie0``, which was
  both a cell's and a net's name. The tie nets are now ``spare_GROUP_lowN``.
* The held-wiring check failed on the DEF's ``PINS`` section, because the read-back port had
  moved to a net of another name. The register's output now takes over the port's net.
* The frozen check counted one cell removed: the read-back tie, left with no net at all, drops
  out of a netlist. It now keeps an open net of its own, and the check reads 0 added, 0 removed,
  0 resized, 0 moved and 27 nets rerouted.

The ECO itself connected the 10 spares and changed 28 nets, of which 13 had two pins or more.
The scratch session routed them in 3.1 s with 23,322 nets held as special wires, and the splice
and its checks took 1.8 s: no routing, wiring or antenna violation, and every other net and
every section but the nets byte for byte the base DEF's. The sign-off command's frozen,
equivalence (with the patched RTL) and RTL checks passed with the register under its spare's
name.

The full sign-off of the base lane passed, but its hold was +2.8 ps, in shift mode at FF, on
``rst_n`` to ``flush_e4``. In shift mode ``rst_n`` had a minimum delay of 0, while its earliest
change in flat timing is the same as in the functional mode (78.7 ps at FF in run 024), which
checks it in every mode. With the functional minimum in shift mode too, hold went to +10.6 ps:

.. list-table:: 1 GHz lane, sign-off (ps)
   :header-rows: 1

   * - layout
     - setup
     - hold
   * - release 1.2
     - +9.2
     - +6.6
   * - spares, ``rst_n`` minimum 0 in shift
     - +19.2
     - +2.8
   * - spares, ``rst_n`` minimum 45 ps in both modes
     - +19.2
     - +10.6

At the top, the same trial showed the estimates after the tree finding 1,094 of the
distributor's data pins short of hold by a few ps (40 in release 1.2), and the 400 hold cells
that went in left those paths 30 ps over the margin on extracted wires. Their hold is now
repaired after detailed routing only, as for the reset synchronizer, and the 1 GHz top placed
160 hold cells against 629 without that.

Not done here: the 900 MHz grade, the distributor and the top's ECO, which follow in runs 029
and 030.
