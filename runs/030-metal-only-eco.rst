Run 030: the exclusive compare in metal only, both grades
==========================================================

``make eco`` built the exclusive-compare revision of each grade from the base layouts of run
029: the script connected the compare group's 10 spares, and the changed nets were routed with
every other wire held and spliced into the patched DEF (``eco/held_nets.tcl`` found every
other net and section byte for byte the base's).

.. list-table:: ECO of the lane
   :header-rows: 1

   * - figure
     - 900 MHz
     - 1 GHz
   * - frozen check: cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - frozen check: nets rerouted
     - 28
     - 27
   * - cells on nets whose connections changed (``make eco-cells``), limit 200
     - 82 on 29 nets
     - 80 on 28 nets
   * - nets rerouted other than changed ones: clock, supply, signal (``make eco-wiring``)
     - 0, 0, 0
     - 0, 0, 0
   * - layers that differ, lane and engine (``make eco-layers``)
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
   * - sign-off of the ECO lane, setup / hold (ps)
     - PASS, +36.7 / +8.3
     - PASS, +12.1 / +8.7
   * - flat timing of the ECO revision: setup SS, hold FF, reset bound (ps)
     - +16.1, +10.3, +61.9
     - +4.2, +10.0, +95.9

No layer below M1 differs, and M1 does not differ either, so the revisions share every mask up
to M1. The three checks failed on release 1.2's all-layer ECO, which is a natural bad input:
the layer check found 10 held layers different at 900 MHz and 11 at 1 GHz (Active, LIG, LISD,
V0 and the Vt layers among them), and the wiring check found 9 and 2 clock nets rerouted. The
count also failed with its limit set to 50, and every check failed on a truncated or missing
file. The layer check takes about 100 s for a lane and 5 minutes for an engine.

The ECO tops, which keep the base top's own layout with the ECO lane's GDS inside, passed
sign-off too: setup +50.6 / +36.8 ps and hold +6.7 / +7.1 ps (900 MHz / 1 GHz), against
release 1.2's +13.6 and +8.3 ps of hold, both above the floor of +5 ps. Not run: the scan shift
of the ECO lanes on these layouts.
