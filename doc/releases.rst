========
Releases
========

Every release of the engine is one commit. From a clean clone of that commit, with an empty
build folder, ``make signoff SIGNOFF_FLAGS=--release`` builds every level to GDS, runs the
sign-off command with the release bars on every configuration, runs the project's own scripts,
builds the exclusive-compare ECO with its own runs and writes the hand-off views. A release is
rebuilt the same way. The build folder must start empty, because a stage reruns only when the
content of its inputs changes, and the thread count should be the one that the release run
used, because it counts among a stage's settings. Each release run has a record of its own
under runs/, which gives the figures in full.

The releases are listed newest first.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what it changed
     - release run
   * - 1.3.1
     - a2ca17f
     - the 900 MHz exclusive-compare revision routed again with the clock's spacing on M4 to M6
     - run 033
   * - 1.3
     - b48dd30
     - spare cells at every level, and the exclusive compare as a metal-only ECO
     - run 031
   * - 1.2
     - cd4d1b0
     - the 1 GHz grade beside the 900 MHz grade
     - run 025
   * - 1.1
     - 32d3044
     - area recovered on the frozen RTL
     - run 020
   * - 1.0
     - 1e56451
     - the first release, both revisions at 900 MHz
     - run 014


Release 1.3.1
=============

Release 1.3.1 is commit a2ca17f. It is release 1.3 with the 900 MHz exclusive-compare revision
routed again. The ECO's changed nets now keep twice the spacing on the clock's layers (M4 to
M6), as the clock's own rule would, so that none runs beside a lane's clock root. That brings
the 900 MHz exclusive-compare top's hold from +3.5 to +9.0 ps, above its floor of +5 ps, and
closes the one target that release 1.3 missed (run 032). Every base layout of both grades and
the 1 GHz exclusive-compare revision are release 1.3's byte for byte, so the two revisions
still share every layer up to M1 and above M6.

From a clean clone of the commit, ``make signoff SIGNOFF_FLAGS=--release THREADS=7`` ran both
grades side by side and passed every step, 21 of 21 for each grade, with SIGNOFF PASS and the
release bars for all ten configurations, in 89 minutes (run 033).

.. list-table:: 900 MHz exclusive-compare revision (ps), release 1.3 (run 031) and release 1.3.1 (run 033)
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
   * - ECO: cells added, removed, resized, moved; nets rerouted; cells on changed nets
     - 0, 0, 0, 0; 28; 82
     - 0, 0, 0, 0; 28; 82

The rule is a grade setting. At 1 GHz it pushed the read-back and compare nets onto M2 and M3,
and flat timing of the revision missed setup by 6.8 ps inside a lane, while without it the
1 GHz top keeps +7.8 ps of hold. That grade therefore routes as in release 1.3 (run 032).

To rebuild release 1.3.1, check out commit a2ca17f in a clean clone and run the same command,
with an empty build folder.


Release 1.3
===========

Release 1.3 is commit b48dd30. It ships both grades in both revisions, as release 1.2 did, and
makes the exclusive-compare revision a metal-only change. Every level of both grades now
carries spare cells in its base layout (*As-of join probe engine specification*, section Spare
cells), and the revision connects the compare group's spares in each lane and routes only the
changed nets, with every other wire held (``make eco``). The two revisions of a grade share
every layer up to and including M1 and the layers above M6, and differ in V1 to M6 only
(*Integration notes*, section Two revisions).

From a clean clone of the commit, ``make signoff SIGNOFF_FLAGS=--release THREADS=7`` ran both
grades side by side and passed every step, 21 of 21 for each grade, with SIGNOFF PASS and the
release bars for all ten configurations, in 96 minutes (run 031). The release 1.2 columns
below are those of run 025, with the 900 MHz reset bound to two decimals from run 028.

.. list-table:: Release 1.2 (run 025) and release 1.3 (run 031), ps unless stated
   :header-rows: 1

   * - figure
     - 900 MHz, release 1.2
     - 900 MHz, release 1.3
     - 1 GHz, release 1.2
     - 1 GHz, release 1.3
   * - sign-off, release bars
     - PASS, 5 configurations
     - PASS, 5 configurations
     - PASS, 5 configurations
     - PASS, 5 configurations
   * - setup, lane / distributor / top
     - +67.5 / +19.6 / +42.6
     - +38.0 / +22.2 / +50.0
     - +9.2 / +26.5 / +30.6
     - +12.3 / +18.3 / +34.9
   * - hold, lane / distributor / top
     - +10.2 / +9.2 / +13.6
     - +9.8 / +6.2 / +9.1
     - +6.6 / +7.9 / +8.3
     - +8.8 / +9.3 / +10.8
   * - ECO lane setup / hold
     - +66.9 / +10.2
     - +36.7 / +8.3
     - +8.7 / +3.6
     - +12.1 / +8.7
   * - ECO top setup / hold
     - +42.6 / +13.6
     - +50.0 / +3.5
     - +30.6 / +8.3
     - +34.9 / +7.8
   * - flat setup SS (ECO), flat hold FF
     - +14.7 (+14.3), +10.1
     - +16.1 (+16.1), +10.3
     - +1.8 (+1.3), +9.9
     - +4.4 (+4.2), +10.0
   * - reset assertion bound, flat SS (ECO)
     - +18.35 (+14.3)
     - +61.6 (+61.6)
     - +73.3
     - +38.8 (+38.8)
   * - cells: lane / distributor / top
     - 21,549 / 21,339 / 8,963
     - 21,809 / 21,465 / 8,368, of them spares and ties 156 / 126 / 60
     - 22,435 / 21,314 / 8,100
     - 21,751 / 21,564 / 8,122, of them spares and ties 192 / 144 / 70
   * - engine cells
     - 116,498
     - 117,069
     - 119,154
     - 116,690
   * - SLVT share, lane / distributor / top
     - 11.4% / 11.5% / 10.4%
     - 11.7% / 12.6% / 1.3%
     - 18.0% / 9.7% / 1.8%
     - 16.1% / 9.6% / 2.4%
   * - power at TT, engine (standard cells: lane, distributor, top)
     - 565.1 mW (7.9, 11.2, 2.3)
     - 566.0 mW (8.2, 11.2, 2.2)
     - 627.2 mW (9.1, 12.2, 2.4)
     - 627.3 mW (9.0, 12.2, 2.6)
   * - standard-cell energy per cycle: lane / distributor / top
     - 8.80 / 12.44 / 2.55 pJ
     - 9.06 / 12.42 / 2.49 pJ
     - 9.05 / 12.16 / 2.42 pJ
     - 9.04 / 12.22 / 2.56 pJ
   * - static IR drop, lane / distributor / top
     - 0.61% / 0.84% / 0.87%
     - 0.68% / 0.92% / 0.87%
     - 0.84% / 0.97% / 0.97%
     - 0.98% / 0.89% / 0.97%
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - 10, 14, 0, 0; all layers
     - 0, 0, 0, 0; 28
     - 10, 14, 0, 0; all layers
     - 0, 0, 0, 0; 27
   * - ECO count (cells on changed nets, limit 200); spares used
     - 24
     - 82; 10 of 156
     - 24
     - 80; 10 of 192

The 10 spares of the compare group are the ones in use, and every other spare is free. In the
pictures of the 1 GHz lane, spares are cyan and those that the ECO connected are green.

.. image:: ../runs/images/asof_lane_1ghz_spares_base.png
   :alt: 1 GHz lane with spare cells, base revision
   :width: 640px

.. image:: ../runs/images/asof_lane_1ghz_spares_eco.png
   :alt: 1 GHz lane, exclusive-compare revision, with the connected spares green
   :width: 640px

What it took (runs 026 to 031):

* A spares stage after the first global placement. It places groups of spare gates, hold cells
  and scan flops on a grid no wider than the reach of a metal-only change (40.8 um at 900 MHz,
  37.2 um at 1 GHz), shares tie cells between their inputs, stitches the flops into the scan
  chains and keeps every spare from later repairs. The floorplan check and ``make cell-counts``
  count each kind against the plan (runs 026, 029).
* The ECO as a script on the routed base database. It connects spares and routes the changed
  nets in a session where every other net is held, then splices them into the base DEF. New
  checks cover its cell count, the wiring that it left alone and the GDS layer by layer (``make
  eco-checks``, run 030).
* The 1 GHz grade's reset cure applied to the 900 MHz grade, with its own ``rst_n`` budgets
  (lane 550/30 ps, distributor 390/30 ps). The flat reset bound rose from +18.35 to +61.6 ps
  (run 028).
* The distributor's port budgets read again on the extracted tree before the last repair (run
  027). Its last repair aims its outputs 10 ps past their budgets, because the register that the
  budgets count from is picked anew in each session and moved the 900 MHz lane outputs by 8.7 ps
  between routing and the hand-off. The finishing stage now keeps no database that misses its
  own constraints (run 031).

The margins of run 025 (each at or above the smaller of its release 1.2 figure and +5 ps) hold
for every figure of the table above but one. The 900 MHz exclusive-compare top keeps +3.5 ps of
hold against a floor of +5 ps, a missed target that release 1.3.1 closes. The cells other than
spares stay within 1% of release 1.2's at every level, or below them, and within the 1 GHz
caps.

To rebuild release 1.3, check out commit b48dd30 in a clean clone and run the same command,
with an empty build folder.


Release 1.2
===========

Release 1.2 is commit cd4d1b0. It adds the 1 GHz grade beside the 900 MHz grade and ships both
in both revisions. From a clean clone of it, ``make signoff SIGNOFF_FLAGS=--release`` (the
release run used ``THREADS=7``) ran both grades side by side and passed 21 of 21 steps for
each, with SIGNOFF PASS and the release bars for all ten configurations, in 96 minutes (run
025).

The 1 GHz grade is signed off with SIGNOFF PASS for its five configurations (``asof_lane_1ghz``,
``asof_dist_1ghz``, ``asof_engine_1ghz``, ``asof_lane_1ghz_eco``, ``asof_engine_1ghz_eco``, run
024), and flat timing of the whole hierarchy passes at both corners in both modes. The RTL is
unchanged, and the 900 MHz grade's netlists, DEF, GDS and SPEF rebuild byte for byte as release
1.1's. The grade builds with ``GRADE=1ghz`` in ``build/1ghz``, with its own constraints
(``constraints/LEVEL_1ghz_MODE.sdc``) and flow settings (``flow/LEVEL_1ghz.cfg.tcl``).

What it took (runs 021 to 024):

* Synthesis at 1.000 ns, which closed the distributor's port logic, the insert loop and the
  lane's result stage that the released layouts missed by 52 to 96 ps at 1 GHz (runs 021, 022).
* A reset budget of its own for each partition's ``rst_n``, which took 291 ps of delay cells off
  the lanes' reset. At the top the reset synchronizer is clocked two buffers nearer the root, its
  removal is repaired on extracted wires and its clear is timed in the repairs. The reset bound
  went from -92.7 ps on the released layouts to +73.3 ps (run 023).
* Routing settings of the lane and the distributor, and 40 ps more for the distributor's
  outputs to the lanes out of the channel's share (runs 022, 024).

Also in this release, the integration notes' tables of clock arrival and of the timing model
are generated from the hand-off views of each grade and checked against the build (``make
integration-tables-check``). Each layout stage's scan check reads that stage's own chain
record. Placement pictures of each level of the 1 GHz grade were added, and the specification
gives estimates of the synchronizers' MTBF at both grades.

.. image:: ../runs/images/asof_lane_1ghz_placement.png
   :alt: 1 GHz lane, with register files blue, standard cells magenta and the insert loop yellow
   :width: 640px

.. image:: ../runs/images/asof_dist_1ghz_placement.png
   :alt: 1 GHz distributor
   :height: 300px

.. image:: ../runs/images/asof_engine_1ghz_placement.png
   :alt: 1 GHz top, with partitions blue and the top's own cells magenta
   :height: 300px

To rebuild release 1.2, check out commit cd4d1b0 in a clean clone and run the same command,
with an empty build folder.


Release 1.1
===========

Release 1.1 is commit 32d3044. It recovers area from release 1.0 on the frozen RTL and ships
both revisions again. From a clean clone of it, ``make signoff SIGNOFF_FLAGS=--release`` (the
release run used ``THREADS=14``) passed all 21 steps with SIGNOFF PASS for all five
configurations (run 020). The engine places 116,498 cells against 123,821 in release 1.0. The
specification's estimate is 112,000, and the target was 117,600 at most. The area came from
these changes:

* Shared tie cells on the register files' tied pins, 170 a lane instead of 1,236 (run 016).
* The register files clocked ahead of the registers, which removes most hold cells on their
  inputs (run 017).
* The scan chains ordered again on the clock tree, which removes most hold cells on scan links
  (run 018).
* A minimum-delay budget of 30 ps on the lanes' ``cfg_tolerance``, derived from flat timing and
  checked by it (run 019).
* A hand-off SDC that keeps the common-path credit of the project's constraints, so that every
  level passes alone at every corner (run 015).

Power figures are split into standard cells and register files (*Integration notes*, section
Power). Three targets of that release were missed, and they stay among the README's open
items (power of the lane's standard cells, its tie cells and the distributor's register bus
budget).

To rebuild release 1.1, check out commit 32d3044 in a clean clone and run the same command,
with an empty build folder.


Release 1.0
===========

Release 1.0 is commit 1e56451. From a clean clone of it, ``make signoff SIGNOFF_FLAGS=--release``
(the release run used ``THREADS=14``) passed all 21 steps (run 014).

To rebuild it, check out that commit in a clean clone and run the same command. The build folder
must start empty, since stages rerun only on changed inputs.
