Run 021: the released 900 MHz layouts timed at 1.000 ns
=======================================================

Before any new layout we timed release 1.1's layouts (commit 32d3044, rebuilt byte for byte at
commit 0454f14) against the 1 GHz grade's constraints. Each level ran the sign-off command's
timing checks alone (``signoff run signoff/LEVEL_1ghz.toml --only timing -D build=build``), and
flat timing ran on all five placements (``make flat-timing GRADE=1ghz BUILD=build``), in both
modes at SS and FF. The partition budgets were a first cut for 1.000 ns: the neighbours keep
their absolute shares (250 ps of clock to output, 150 ps of channel, 350 ps from the top), and
each partition loses the 111 ps.

.. list-table:: Setup at SS, func, against the 1 GHz constraints (ps)
   :header-rows: 1

   * - level
     - worst slack
     - failing endpoints
     - worst path
   * - lane
     - -34.1
     - 1 of 13,438
     - ``u_entry_search.search_offset[0]`` to ``u_result.result_status[0]``
   * - distributor
     - -91.4
     - 39 of 9,496 (-1.51 ns in all)
     - ``insert_base_low[0]`` to port 3's ``head_outside``, a ripple of 16 full adders
   * - top
     - -31.0
     - 6 of 5,176; the distributor's view misses its minimum period by 96 ps
     - ``u_counters.g_counter[1].carry`` to ``high[23]``

Flat timing gives the same picture by class of path (``make flat-timing`` now prints these
rows). Hold passed at both corners in both modes, with 26.2 ps or more.

.. list-table:: Flat setup by class, func, SS (ps)
   :header-rows: 1

   * - class
     - at 1.111 ns
     - at 1.000 ns
   * - insert loop
     - +30.2
     - -80.8
   * - run-memory read into the entry search
     - +140.3
     - +29.3
   * - lane result stage
     - +59.1
     - -51.9
   * - distributor ports (head compares)
     - +14.7
     - -96.3
   * - distributor crossbar
     - +61.6
     - -49.4
   * - reset assertion bound into the lanes
     - +18.3
     - -92.7
   * - reset assertion bound to the ready outputs
     - +40.8
     - -20.2
   * - result crossbar at the top
     - +216.9
     - +105.9
   * - register-file inputs
     - +443.9
     - +332.9

The reset bound is the one class that the period alone does not explain. Into a lane it runs
from ``rst_n`` through 233 ps of delay cells ahead of the synchronizer's clear, the spine, and
then 291 ps of delay cells that the lane's own hold repair put on its ``rst_n`` input and on
``probe_valid``. At the fast corner ``rst_n`` changes 68.8 ps or more after a lane's mean clock
arrival and 40.8 ps after the distributor's (shift mode; 94.2 and 66.2 ps in ``func``), so
minimum delays of 55 and 30 ps on those pins would remove the partitions' cells. The top's
cells hold the synchronizer's removal, which sign-off passes with 79 ps to spare at the fast
corner: they were placed on estimates after the clock tree, which put the synchronizer's flops
29 ps behind the registers' mean, where extraction puts them 10 ps ahead.

Plan
----

* Synthesize every level at 1.000 ns and judge the logic classes again after placement. We
  expected the adders and the insert loop to close without an RTL change, since each is short
  by less than a tenth of the period.
* Give each partition's ``rst_n`` a budget of its own: a maximum for the top's part of the
  assertion bound (550 ps to a lane, 330 ps to the distributor) and the minimum delays above.
* Keep the top's removal repair off its estimates.

Nothing was changed in this run.
