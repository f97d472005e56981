Run 006: routing the distributor at 52%
=======================================

At 19.55 x 273.24 um and 52% starting utilization, global routing of the distributor stopped with
its vertical layers full (M3 88%, M5 90%, 9,641 tracks over capacity) while the horizontal layers
stood at 14% to 29%. About 850 nets crossed its quarter points, against about 900 M3 and M5
tracks. A scratch copy at 30% (33 um wide) routed, but that gives up the specification's 52%, so
we looked for the cause instead.

The crossings came from the port-by-port pin order. Each port's bus had to reach the four
per-lane selects, wherever the placer put them, so the four probe buses ran along the northern
half and the four insert buses along the southern half on top of the selected lane buses. We
ordered the west pins bit-sliced across the ports instead (the specification's floorplan section
gives the order, and the engine's west pins follow it), so that each lane's select for a bit sits
beside its four inputs and only the selected lane buses run along the column. That cut the
overflow to 525 tracks. The rest came from the placer's routability mode, which swelled cells
where the lane buses pass through the column and pushed the port logic 20 to 25 um away from its
pins, leaving the ends of the column 80% to 90% full and the middle 45%. Without it the flops sat
within 1 to 8 um of their pins at an even 55% to 59%, and global routing was 5 tracks over.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - stage reached
     - WNS / TNS (ps)
     - hold (ps)
     - overflow (tracks)
     - M3 / M5 use
   * - D4
     - ports one after another, reset pin north
     - global route, stopped
     - +11.1 / 0 (placed)
     - -
     - 9,641
     - 88.2% / 89.8%
   * - D5
     - bit-sliced pins, reset pin east at mid-height
     - global route, stopped
     - -16.2 / -88.3
     - +5.1
     - 622
     - 76.3% / 78.6%
   * - D6
     - D5 and placement without cell swelling
     - finish and views
     - +4.8 / 0 (router's final)
     - +20.7
     - 5
     - 62.5% / 65.2%

Global-route wire length fell from 299k to 227k um, and the nets crossing the quarter points from
819 and 852 to 531 and 557. The reset-to-ready path, the worst before, is now +50.6 ps. The final
distributor has 21,621 cells, of them 4,732 flops, 3,161 hold cells and 259 clock buffers. Most
hold cells sit on the port inputs, whose minimum outside delay is zero from the mean clock
arrival.

A whole sign-off run then ended::

    SIGNOFF FAIL asof_dist (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, power, ir, record

Setup was +10.3 ps at SS (``g_port[0].u_insert_port.entry0[32]`` to ``head_outside``) and hold
+9.1 ps at FF, and routing, DRC and LVS passed. The six function and power failures had one cause:
the distributor's configuration named no register-file models, so the engine's bench, which tests
the distributor where it stands, did not build. The models are now listed. Record needs one run
with ``--record``.
