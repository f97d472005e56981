Run 036: the four-way lane's first layouts
==========================================

The four-way lane was synthesized with ``ASOF_WAYS=4`` and laid out with the derivative's
settings (``make layout views LEVEL=asof_lane DERIVATIVE=4way THREADS=6``), from commit 2fb284a
for the first layout and 1e85031 for the second. Synthesis gave 21,627 cells with 7,660
registers (three ways: 16,824 and 6,006) and estimated the clock missed by 20 ps, on the
forwarding from the insert loop's run write data to the entry search. With scan flops the cells
take 4,381.8 um2, and the floorplan sized the lane at 167.238 x 74.52 um, 54.0% at the start
(*As-of join probe engine specification*, section Four-way derivative).

Placement
---------

At placement, with scan flops and clock gates, ideal clocks, 30 ps of uncertainty and 5% derates
at SS, the lane met timing with 44.8 ps to spare, on the probe lookup's set compare
(``u_probe_lookup.set_e5`` to ``lookup_search``). The insert loop kept 114.0 ps, well inside
5% of the period, so the loop zone of 27 um between the facing insert-copy columns needed no
change. The synthesis estimate's path did not show among the 60 worst endpoints::

    u_insert_loop        worst setup 114.0 ps  (key_e4[19] -> record_e5[12])
    u_entry_search       worst setup  63.3 ps  (run bank 0 entry 0 rdata_out[34] -> search_entry[28])
    u_probe_lookup       worst setup  44.8 ps  (set_e5[0] -> lookup_search[2])

Routing
-------

The first layout placed insert-copy macro 8 north in the third column, beside probe copy 0, as
the plan allowed. Global route was clean enough to go on (+24.8 ps setup, +8.7 ps hold, 3
tracks over capacity), but detailed routing did not converge. After 9,499 markers in its first
iteration it fell to 22 and then swung between 22 and 572 for 1,400 s, where the three-way lane
routes in 27 s, and the run was stopped. A capped rerun from the saved global route (six
iterations) left 1,545 M6 markers, 276 V5 spacing markers and a few hundred on M2 to M5, and
every M6 marker lay between x 30 and 60 um::

    ('Short', 'M6') 1370   ('Metal Spacing', 'V5') 276   ('Short', 'M5') 179   ('Metal Spacing', 'M6') 174
    M6 x [(30, 260), (40, 502), (50, 474), (60, 89), (70, 119), (80, 3), (100, 98)]

That span holds the second and third columns. With macro 8 in the third column both were full
height (four directory macros, or two and a run macro), so everything that leaves the loop zone
for the east, the probe inputs, the head array's probe state and the run write data, had only
M6 over two macros side by side and a 6.24 um band between their stacks, with 5.12 um of
channel between them for the vias down. Macro 8 holds only write data, with some 430 ps to
spare at placement, so it moved to the free south slot of the last column. The third column
then has a 23 um street like the rest.

.. list-table::
   :header-rows: 1

   * - layout
     - global route (setup, hold, overflow)
     - detailed route
     - after finishing (flow)
   * - macro 8 north in column 2
     - +24.8 ps, +8.7 ps, 3 tracks
     - 22 to 572 markers after 1,400 s, stopped
     - not reached
   * - macro 8 south in column 10
     - -14.6 ps, +7.8 ps, 1 track
     - 0 markers in 88 s
     - +16.6 ps setup, +27.5 ps hold, 0 violations

The same change names the first floorplan's width in the settings (167.238 um), so that a later
synthesis cannot move the outline, and lets only insert-copy macros 0 to 3 turn in the
floorplan check.

Sign-off and checks
-------------------

``signoff run signoff/asof_lane_4way.toml`` passed every check but ``record`` on its first run,
which had no row yet, and was run again with ``--record``. Its figures beside the three-way lane
of release 1.3.1:

.. list-table::
   :header-rows: 1

   * - figure
     - three ways (release 1.3.1)
     - four ways
   * - setup, hold
     - +38.0 ps, +9.8 ps
     - +26.6 ps, +9.2 ps
   * - die
     - 155.574 x 65.88 um (10,249 um2)
     - 167.238 x 74.52 um (12,463 um2)
   * - cell area
     - 3,878 um2
     - 5,005 um2
   * - timed endpoints
     - 27,088
     - 34,192
   * - power
     - 138.1 mW
     - 162.1 mW
   * - wire
     - 287 mm
     - 357 mm

``make cell-counts`` counts 28,484 placed cells without taps and fill, 9.6% over the plan's
26,000, with 1,616 hold, 976 clock and 194 tie cells and 192 spares with their ties (0.67%).
Without hold, clock, tie and spare cells the lane places 25,506.

* The floorplan check passes with 133 items at the stitched stage. With
  ``mirrored_macro_pattern`` taken out of a scratch copy of the settings it fails on the four
  mirrored macros (``u_insert_directory.g_macro[0]`` is MY, and so on).
* The utilization check reads 54.0% against 54%.
* The scan shift passes through both chains of the final netlist (3,840 and 3,841 flops).
* ``make equivalence-final`` proves the final netlist equal to the RTL at four ways (26 boxes).
  The three-way lane's final netlist against the same RTL ends without a proof (exit 2), as it
  must.
* CI's early sign-off of the placed lane and its floorplan, utilization and scan-chain checks
  pass.

Not checked here: the lane inside the derivative's top, which flat timing checks (run 038), and
the exclusive-compare revision at four ways, which is not built yet.
