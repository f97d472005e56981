Run 010: RTL freeze
===================

The RTL is frozen at commit 773c5ee, the last commit that touched ``rtl/`` (three ways per set).
The runs that followed called for no RTL change: the lane and the distributor passed every
sign-off check (runs 007 and 008), and the top's open items of run 009 (IR drop, one DRC rule,
flat timing of its own paths) lie in its layout. Coverage at the freeze, from the sign-off
command's coverage check on each configuration:

.. list-table::
   :header-rows: 1

   * - configuration
     - lines
     - branches
   * - asof_engine
     - 99.2%
     - 97.2%
   * - asof_lane
     - 100%
     - 96.8%
   * - asof_dist
     - 100%
     - 100%

From here on CI runs the coverage check with the mutants, and a later RTL change needs a reason
from a report, a review or a failing test.
