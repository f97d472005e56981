Run 019: minimum delays at the partition boundaries
===================================================

Every partition input and output counted from a minimum outside delay of 0. Where the data in
the engine changes later than that, the receiving partition buys hold that it does not need.
The figures below come from flat timing of release 1.0 (commit 1e56451, every level's final
netlist and extracted parasitics, the engine's constraints with their derates): for each
partition pin, the earliest change counted from the mean clock arrival at the registers of the
same placement, the minimum over all placements of the partition, and the worst hold through
those pins. The minimum over both modes equals the functional one.

.. list-table:: Earliest change and worst hold through the pins, release 1.0, FF (ps)
   :header-rows: 1

   * - pins
     - from
     - earliest change
     - hold
   * - lane ``cfg_tolerance``
     - top registers
     - 44.0
     - 72.8
   * - lane ``cfg_flush``
     - top registers
     - 0.9
     - 39.4
   * - lane ``probe_key``, ``probe_offset``, ``probe_set``
     - distributor
     - -6.1
     - 18.4
   * - lane ``insert_key``, ``insert_offset``, ``insert_set``
     - distributor
     - -3.1
     - 23.7
   * - distributor ``cfg_base``, ``cfg_hold``
     - top registers
     - 45.2
     - 79.4
   * - distributor west data inputs
     - engine ports, through the top
     - -11.0
     - 18.8
   * - distributor ``lane<N>_*`` outputs
     - distributor registers
     - 33.2
     - 
   * - lane result outputs
     - lane registers
     - 25.2
     - 

At SS every figure is larger (``cfg_tolerance`` 141.1 ps, the lanes' probe keys -0.6 ps or
later), so FF binds. The distributor's outputs change 33 ps after its registers' clock, but the
lanes' registers see the clock about 40 ps after the distributor's (mean arrivals 232 to 239 ps
against 197 ps at FF), so a promise from the distributor gives the lanes nothing: the data
reaches them up to 6 ps before their own mean arrival, and the lanes' 0 is optimistic by that
much. The lanes' hold margin covers it. The west inputs' 0 is the engine's own and stays.

Budgets
-------

A budget is the earliest change less 10 ps, rounded down to 5 ps. ``cfg_tolerance`` takes 30 ps
in both of the lane's modes (constraints and the sign-off's port budget). ``make flat-timing``
now checks every such budget in each mode and corner, and fails below it. On the layouts of
release 1.1 (commit 32d3044)::

    budget asof_lane cfg_tolerance*       minimum  30.0, earliest   54.7 at u_lane0/cfg_tolerance[17], margin   24.7
    budget asof_lane cfg_tolerance*       minimum  30.0, earliest  152.4 at u_lane0/cfg_tolerance[31], margin  122.4

and it failed on the same layouts with a minimum of 60 ps::

    Error: flat_timing.tcl, 282 flat timing func_FF fails: budget asof_lane cfg_tolerance* missed by 5.1 ps

The lane's hold cells on ``cfg_tolerance`` fell from 33 to 13.

The distributor's ``cfg_base`` and ``cfg_hold`` would take 35 ps. With that budget the
distributor's layout changed from the detailed placement on (its setup repair weighs hold), and
its repaired global route overflowed twice: by 221 tracks on release 1.0's flow and by 116 on
release 1.1's, against an allowance of 10. A full global route of the repaired netlist in place
of the incremental one cleared the overflow (1 track) but left -27.4 ps of setup against the
20 ps allowance. The distributor is crowded (42% of its die above 100% at global route, with
vertical overflow of one or two tracks spread over its middle), and its route passes by a small
margin in any case (5 tracks and 0 in the two base layouts). We kept 0 there, with its 64 hold
cells.

What the budgets cannot reach
-----------------------------

Most hold cells at the boundaries are not the minimum budgets' doing.

* A lane's data inputs keep 566 hold cells, which show 44 ps or more of slack at FF. They
  are set by the slow corner: paths from input ports get no common-path credit against the
  reference pin, so the lane pays the 5% derates on its whole tree (about 240 ps at SS), early
  on the reference and late on the capturing register. A budget counted at one corner can't
  remove that.
* The distributor's 2,673 cells on west inputs and the top's 691 between the west ports and
  the distributor follow from the clock plan, which puts the top's registers about 22 ps before
  the distributor's at FF. Holding the top's tree later by the distributor's share (about 32 ps
  a path at FF, some 60 ps at SS) would take more than the 41.8 ps of setup that the west valid
  inputs keep at SS. A smaller move, sparing only the top's share, was not tried.
