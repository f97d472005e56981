Run 032: the exclusive-compare top's hold at 900 MHz, release 1.3.1
====================================================================

Release 1.3 (run 031) left one target missed: with the exclusive-compare lanes, the 900 MHz top
kept +3.5 ps of hold against a floor of +5 ps, where the base top reads +9.1 ps on the same
layout. Run 031 found the cause. The held route of the metal-only ECO turns every net that the
ECO leaves alone into special wiring, so that the router cannot move it, and special wiring
carries no routing rule. The clock's root nets keep their wires but lose the double spacing of
their rule, and the rerouted ``cfg_control_rdata`` ran beside the lane's clock root at the
minimum spacing. In the flow's extraction the root ``clknet_0_clk`` carried 19.53 fF instead of
14.80 fF, and every hold arc of the exclusive-compare lane's fast view was larger than the base
lane's, by 5.5 ps in the median. This run tried three more cures and took the third into the
flow at 900 MHz.

The attempts
------------

The first attempt, in run 031, was a larger hold margin in the top's last repair. It changed
nothing, since the top's own timing already read the path at +15.3 ps, and was taken back.

The second gave every changed net a rule of its own in the scratch session, twice the spacing
on M2 to M7 (``create_ndr``, ``assign_ndr``). The route was clean, the rule's taper marks had
to be taken out of the scratch DEF before the splice, and the lane's fast-view hold arcs moved
by 0.2 ps in the median against the base. But the 900 MHz lane failed sign-off on slew:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 12 pins over; worst _24230_/E 0.4216 ns (at most 0.32), _19478_/C 0.3541 ns (at most 0.32)

Both pins are loads of ``compare_exclusive_n_compare``, which an ``INVx3`` spare drives to nine
gates. Under the rule the router could not keep double spacing to the dense held wiring on M2
and M3, beside the cells' pins, and the net took long detours: 58.6 fF against 34.0 fF in
release 1.3. The lane's setup fell from +36.7 to +27.4 ps.

The third kept the rule on the clock's layers only, M4 up to the level's top layer, where the
root wires run, and the default spacing on M2 and M3. It routed clean in 10.5 s (900 MHz) and
25.3 s (1 GHz). The lane's clock root went back to its base load, and so did the fast views:

.. list-table:: The exclusive-compare lane against the base lane, flow extraction and fast view
   :header-rows: 1

   * - figure
     - 900 MHz, release 1.3
     - 900 MHz, rule on M4 and above
     - 1 GHz, release 1.3
     - 1 GHz, rule on M4 and above
   * - ``clknet_0_clk`` (base 14.80 and 12.86 fF)
     - 19.53 fF
     - 14.80 fF
     - 15.24 fF
     - 12.89 fF
   * - added load on all clock nets
     - 12.4 fF
     - 2.6 fF
     - 9.5 fF
     - 1.8 fF
   * - hold arcs of the fast view, median shift (largest, ``rst_n``)
     - +5.5 ps (+18.6)
     - +0.03 ps (+13.9)
     - -
     - +0.02 ps (+6.1)

The ``rst_n`` arc stays larger in every variant, since the patch itself hangs the new
next-state gate on the lane's reset tree. At 900 MHz every check passed: both configurations
SIGNOFF PASS, the exclusive-compare top's hold +9.0 ps against the base top's +9.1 ps, flat
timing of the revision +16.1 ps setup at SS and +10.3 ps hold at FF, and the ECO's count,
wiring and layer checks unchanged (82 cells on changed nets, V1 to M6 differ).

At 1 GHz both configurations passed sign-off too (lane +12.1 / +8.8 ps, top +34.9 / +10.8 ps),
but flat timing of the revision failed:

.. code-block:: text

   Error: flat_timing.tcl, 316 flat timing func_SS fails: engine setup -6.8 ps; u_lane1 inside setup -1.9 ps; u_lane3 inside setup -6.8 ps

   u_lane3/spare_compare_port_0/QN (SDFHx1_ASAP7_75t_R)      106.28   486.85
   u_lane3/spare_compare_port_7/Y (INVx3_ASAP7_75t_R)         77.64   564.49   41.29 fF, slew 168 ps
   u_lane3/spare_compare_pins_0/Y (BUFx4_ASAP7_75t_R)        174.36   738.86   33.28 fF
   u_lane3/spare_compare_pins_1/Y (INVx3_ASAP7_75t_R)         96.21   835.07   32.77 fF, slew 197 ps
   ...
   u_lane3/u_entry_search.search_entry[43]$_DFF_P_/D                  1311.05   slack -6.78

This is the exclusive compare's own path, from the LANE_CONTROL bit 1 register through the
read-back net and the compare's two pins. On the clock's layers the rule leaves few tracks with
a free neighbour on each side, so the router took these nets down to M2 and M3, whose
resistance and load are higher, and the three nets carried 41, 33 and 33 fF (release 1.3: 23,
23 and 19 fF).

A fourth variant tried to keep the changed nets off the clock wires' neighbouring tracks only:
a thin keep-out on the centre line of the track beside each root-clock wire on M4 and above,
trimmed a pitch short of every other held shape so that it breaks no end-of-line rule (the
first versions left 1,255, then 21, then 7 violations between keep-outs and held wires). It
routed clean, and the nets stayed on M4 and M5, but it only halved the root's coupling
(``clknet_0_clk`` +2.15 fF at 900 MHz and +1.70 fF at 1 GHz, all clock nets +11.7 and +9.5 fF),
since a net on the next track but one, or on a crossing layer, still couples. It was not taken
into the flow.

The fix
-------

The rule on the clock's layers is now a grade setting, ``eco_clock_spacing`` in the lane's
settings: on at 900 MHz, where the top's hold was short, and off at 1 GHz, where the revision's
own path is the tighter figure and the top keeps +7.8 ps of hold without it. The 1 GHz
exclusive-compare lane and engine are then release 1.3's layouts byte for byte, and their
sign-off records stand. Every base layout of both grades is unchanged too: the GDS of lane,
distributor and top equal release 1.3's.

.. list-table:: The 900 MHz exclusive-compare revision (ps)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.3.1
   * - lane sign-off, setup / hold
     - +36.7 / +8.3
     - +38.1 / +9.4
   * - top sign-off, setup / hold (floor +5)
     - +50.0 / +3.5
     - +50.0 / +9.0
   * - flat setup at SS, hold at FF, reset bound
     - +16.1, +8.8, +61.6
     - +16.1, +10.3, +61.6
   * - nets rerouted (sign-off's frozen check); cells on changed nets
     - 28; 82
     - 28; 82

Not run here: the keep-out variant's sign-off and views, which were judged from the flow's
extraction alone, and any variant of the rule between the two tried (on M4 only, or on single
nets).
