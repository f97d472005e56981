Run 018: scan chains ordered on the clock tree
==============================================

Release 1.0 stitched the scan chains by location after the first global placement, in a
serpentine, before the clock tree existed. The tree then hung neighbours of a chain on different
leaves (411 leaf nets in a lane), and every link whose capturing flop saw the clock later than
its launching flop took a delay cell. Counted by source (``make hold-sources``), 1,363 of the
lane's 2,055 hold cells sat on scan links, 399 of the distributor's 3,161 and 178 of the top's
1,171. An SDFH flop gives about 38 ps from clock to QN at FF, against 6 to 9 ps of hold, 8 ps of
uncertainty and the 10 ps hold margin, so a link can take about 12 ps of clock lateness.

Measure
-------

Comparing the middle of early and late arrival predicted poorly which release links had cells,
because the 5% derates spread early and late by about 21 ps at the flops. The measure that did
predict them is the capturing flop's late arrival less the launching flop's early arrival, less
the pessimism of their common clock path, at FF.

Fix
---

``flow/cts.tcl`` orders each chain again after the tree, its delay buffers and the register
files' buffers are in, and before any repair. A chain is traced from the netlist from its head
(the scan input port, or the partition scan output at the top) to its scan output port, and
keeps its flops, head and tail, so the chain count, clock, lengths, the synchronizer rule and
QN-to-SI linking stay as stitched. A link costs its wire plus 2.5 um for each ps of lateness
beyond 9 ps. Flops go in by cheapest insertion beside one of their 16 nearest neighbours, and
runs of one to three flops then move in two passes. The order is deterministic, takes about 8 s
a lane chain, and ``scan_chains.txt`` is written again in the same form::

    cts: scan chain 0 on clk, 3003 flops: wire 7.78 mm before, 7.61 mm after; 1762 links late by more than 9.0 ps before, 502 after
    cts: scan chain 1 on clk, 3003 flops: wire 7.82 mm before, 8.74 mm after; 1906 links late by more than 9.0 ps before, 585 after

Results
-------

.. list-table:: Hold cells on scan links, routed (base revision, commit 32d3044)
   :header-rows: 1

   * - level
     - release 1.0
     - release 1.1
     - scan wire at placement, before and after
   * - lane
     - 1,363
     - 478
     - 15.6 and 16.4 mm
   * - distributor
     - 399
     - 96
     - 12.1 and 8.2 mm
   * - top, own flops
     - 178
     - 33
     - 3.9 and 2.5 mm

Scan wire is the sum of the links' pin-to-pin distances before repair. The scan shift passes
through every chain of both revisions (run 020). Tuning was done on the lane and the distributor
with six settings of the candidate counts and passes; their hold-cell totals ran from 1,251 to
1,505 a lane and did not follow the measure's ranking, so the setting whose scan wire matched
the release was taken.

Weaknesses: the lateness is taken on placement estimates before repair and routing, so about a
third of the links past the tolerance still get cells. Shorter links also removed cells that had
served a QN-to-D path beside the scan link, and the lane's other hold cells rose (from 692 to 927
in the trial without the other changes of release 1.1). A database that has passed the clock
tree stage holds the new order, so the project's scan check and the scan shift at the stitch
stage (``CHECK_STAGE=4_stitch``, as in CI) report a mismatch in a build that has gone further.
CI starts from an empty build and stops at that stage, so it is not affected.
