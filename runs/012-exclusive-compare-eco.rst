Run 012: the exclusive-compare ECO
==================================

The exclusive-compare revision is built as an ECO on the signed-off base of run 011. The frozen
RTL, testbench, constraints and flow stay as they are. ``eco/exclusive_compare_rtl.patch``
replaces the lane's tie cell on ``compare_exclusive`` with the LANE_CONTROL bit 1 register, and
``eco/exclusive_compare_tb.patch`` gives the reference model a per-lane exclusive bit and adds
``+test=exclusive``. ``make eco`` applies both to a copy in ``build/eco/src``, synthesizes the
patched lane as the reference for equivalence, runs ``eco/exclusive_compare.tcl`` on the lane's
final database, writes the ECO lane's views, and merges the ECO lane's GDS into the top's
otherwise unchanged layout.

What the base layout held
-------------------------

The plan was to move one net. The base's synthesized netlist has the tie cell driving the
compares through two inverters, but the final layout gave each of the 11 compare pins that read
the constant a tie cell of its own (``_18669__4158`` and the like), 6 reading
``compare_exclusive`` and 5 its complement. The ECO script therefore traces the tie's net through
the base netlist's inverters to those pins, with the polarity of each, and moves every pin onto the
register's output of that polarity::

    eco: 11 compare pins read the constant
    eco: register on clock net clknet_leaf_64_clk, ahead of tolerance\[1\]$_DFF_P_ in its chain
    eco: removed 14 cells: _18667_ _18667__4163 _18668_ ... u_exclusive_tie.u_cell

Three tries shaped the script. A first version repaired timing with the flow's own commands on
placement estimates, which took the base's hold margin for misses and added 290 hold buffers
across the lane, and its incremental route left 88 markers. The repairs are gone: the new cells are
sized by hand and the base cells stay locked. The second version put the register at the middle of
the compare pins, and the read-back output then missed setup by 17.2 ps across the lane (a slew of
234 ps), so the register now stands beside its ports on the east edge, with a buffer and an
inverter at the compare pins' middle. The third missed hold by 0.3 ps at FF on ``cfg_control_we``,
whose outside minimum delay is zero, so each write port has a hold cell after its buffer. The
nearest flop of a first draft was on a gated clock leaf, which would have clocked the register only
with that gate's enable; the script now takes the nearest flop on an ungated leaf.

Results
-------

.. list-table:: The ECO lane against the base (sign-off, whole runs)
   :header-rows: 1

   * - figure
     - base (run 011)
     - ECO
   * - setup at SS (ps)
     - +49.7
     - +49.3
   * - hold at FF (ps)
     - +8.6
     - +8.6
   * - cells added, removed, resized, moved
     - 
     - 10, 14, 0, 0 (``checks/eco_cells.tcl``: 24 changed, at most 200)
   * - nets rerouted
     - 
     - 99
   * - scan chain 1
     - 3,003 flops
     - 3,004 flops, shift simulation passes
   * - flat timing, func SS
     - +2.9
     - +0.4 (the reset bound, into lane 3)

The ECO lane's whole run (``signoff/asof_lane_eco.toml``, with a ``[frozen]`` table against the
base lane that lists the added register and the 14 removed cells) gave::

    SIGNOFF PASS asof_lane_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Its equivalence and RTL checks compare the ECO netlist with the patched RTL. The ECO bench passes
every base test and the exclusive test; coverage is 100% of lines and 96.9% of branches, and the
mutant scores are 30 of 30 and 18 of 20. Base mutant 17 (``compare_exclusive`` stuck at 0), which
survived in the base, is caught by the exclusive test. The ECO testbench fails on the base RTL, as
it should. ``checks/eco_cells.tcl`` was seen to fail with a limit of 10 and on a wrong pair of
layouts.

The top's own database is the base's, byte for byte; only its GDS takes the ECO lane's. Its
configuration (``signoff/asof_engine_eco.toml``) names the ECO lane's views and GDS and the patched
RTL and bench, and has no ``[frozen]`` table, since the command refuses one whose start is the
final layout itself. The whole run, which now times each lane's ``cfg_control_*`` pins against the
ECO lane's views, gave::

    SIGNOFF PASS asof_engine_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +33.2 ps at SS and hold +11.3 ps (base +11.9 ps), and 564 mW. Both ECO runs are
recorded in ``runs/signoff.csv``.

``make signoff`` on a clean clone of commit 7544ee5 passed all 20 steps (the base's 14, then the
ECO's build, its two sign-off runs, scan shift, flat timing and cell count), and its ECO netlist,
DEF, GDS and parasitics were byte for byte those above. Two more draws of the ECO lane's DRC
windows (``--seed 2`` and ``3``) passed.

Left open or unchecked
----------------------

* The reset bound in flat timing of the ECO revision passes by 0.4 ps, since the register's
  next-state gate adds a load to the lane's reset net.
* Two control mutants survive in both revisions (a run-memory read enable stuck at 1, and
  ``lookup_valid`` without its reset). The bench has no legal stimulus that tells them apart.
* The ECO names the 14 removed cells of this base build in its ``[frozen]`` table. A rebuilt base
  that named its tie cells differently would need the list again.
