Run 003: ways per set
=====================

The specification sets the number of ways per set to the accepted value (2 to 4) whose lane comes
nearest 20,000 placed cells, counted at the first synthesis and at trial placement. We synthesized
and placed the lane at 2 ways (runs 001 and 002, commit 4051dd7) and, from the same commit with only
the default of ``WAYS`` changed to 3, at 3 ways, with the same flow and a floorplan holding 22
macros in eleven columns.

.. list-table::
   :header-rows: 1

   * - ways
     - macros
     - synthesized cells
     - placed cells
     - placed WNS (ps)
     - die (um)
   * - 2
     - 14
     - 12,183
     - 14,323
     - +79.1
     - 127.17 x 54.00
   * - 3
     - 22
     - 16,802
     - 20,228
     - +50.3
     - 190.35 x 54.00

At 2 ways the lane is 5,700 cells short of the estimate, and at 3 ways it is 230 over, so the
lane is built with 3 ways. A 4-way lane would add roughly the same step again, and it was neither
synthesized by the flow nor placed.

The insert loop at 3 ways compares three keys in the cycle. Its worst placed path ended on the
loop's early head-array read (``u_insert_loop.older_before_e4``) with +57 ps, and the overall
worst was the scan output's functional budget at +50 ps, so the loop still closes without a stage.

The change moves the lane to 7 directory macros per copy and 8 run-memory macros, 22 a lane and 88
in the engine, and 96 series a lane. Holding the engine's 3:2 outline then needs a taller and
narrower lane and a taller distributor, which the floorplan settings take up. The count after the
clock tree and hold repair is recorded once those stages run. The 2-way figures were measured
before the clock tree, so hold buffers on the macro inputs are not in either count.
