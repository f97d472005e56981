Run 005: the lane through the back end and a whole sign-off run
===============================================================

The three-way lane of run 004 went through the clock tree, hold repair, routing and finishing
(commit 4be77c4 holds the stages), and then through a whole sign-off run, which ended::

    SIGNOFF FAIL asof_lane (not signed off): 25 passed; failed: structure, ir, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, SS / TT / FF (func)
     - +67.3 / +117.2 / +143.6 ps
   * - hold WNS, SS / TT / FF (func)
     - +31.5 / +18.6 / +8.5 ps
   * - clock latency and skew at SS
     - 256 ps, 41 ps (port registers within 22 ps of the mean)
   * - clock slew at TT
     - 35.9 ps (limit 60)
   * - placed cells, of them hold cells
     - 23,700, 2,329
   * - router violations, DRC markers judged
     - 0, 0
   * - power (workload run), in the register files
     - 137.8 mW, 130.0 mW
   * - static IR drop, VDD / VSS
     - 2.73% / 2.66% (limit 2%)
   * - coverage, lines / branches
     - 100% / 96.8%
   * - mutants caught, all / control
     - 96.7% / 90%

**Routing.** The first detailed route left 1,444 markers, 1,300 of them at the run-memory pins:
the router dropped M5 vias onto the macros' M4 pins, and their enclosures came within 24 nm of
the macros' own M4 supply rails. The routing stage now lays temporary M5 strips over each macro's
pin edge during detailed routing, so that the router reaches the pins on M4 from the west, and the
route came out with no marker. The two-way lane of run 002 had been unroutable for another
reason: each run-memory column blocked the whole 54 um height, and 843 nets had to cross it on
about 780 M6 tracks. The three-way floorplan leaves a band of rows through the lane.

**Clock tree.** The plan hangs the macros' clock pins on the register tree after the tree is
built, to keep the builder from giving them a tree of their own. Done that way, their extra
buffers loaded the ungated branches and made those registers up to 85 ps late, and the output
ports then missed by 33 ps at global route. With the macros as ordinary sinks of the one tree,
every sink arrived within 26 ps (255 to 281 ps), so the stage builds it that way.

**Structure.** The exclusive-compare hook leaves ``cfg_control_rdata`` tied and
``cfg_control_we`` and ``cfg_control_wdata`` unread in the base revision. They are now listed
with their reason in the lane's sign-off configuration.

**IR drop** is open. About 130 of the lane's 137.8 mW is in the 22 register files, and it reaches
them only through M5 straps every 5.4 um crossing their M4 supply rails. The worst points are
probe-copy macros along the north edge.

**Ways per set, again.** The decision of run 003 rests on trial placement, as the specification
says. With hold and clock cells the lane ends at 23,700 cells. The two-way lane's back-end trial
took 2,582 hold cells, so both counts move by about the same amount, and the order of the two
choices around 20,000 at the final stage is not known, since the two-way lane never routed.

Not run here: the record check needs one run with ``--record``.
