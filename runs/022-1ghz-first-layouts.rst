Run 022: the 1 GHz grade's first layouts
========================================

Every level was synthesized again at 1.000 ns and taken through the layout flow with the
900 MHz settings, from commit 0454f14 on (``make signoff-build-LEVEL GRADE=1ghz``, seven
threads). Synthesis at the shorter period gave almost the same netlists in count (lane 16,783
cells against 16,780, distributor 14,751 against 14,750, top 5,277 against 5,279) but faster
structures: in flat timing of the final layouts the insert loop keeps +76 ps, the run-memory
reads into the entry search +45 ps and the distributor's head compares +19 ps, where the
released layouts missed by 81, -29 and 96 ps at 1 GHz (run 021).

Lane
----

The first lane stopped at global route, 21.1 ps short of the flow's allowance of 20 ps, on
the probe lookup (``u_probe_lookup.set_e5`` to ``lookup_search``)::

    route: global route slack -21.1 ps setup, 11.4 ps hold, 0 tracks over capacity

In the 900 MHz grade detailed routing and its repair on extracted wires gained 20 to 45 ps
over global route, so the grade's lane starts detailed routing from a miss of up to 30 ps. It
then routed to +12.5 ps in the flow's own timing and +16.0 ps of setup and +8.8 ps of hold at
sign-off. Its die came out one site wider than the 900 MHz lane (10,253 um2 against the goal
of 10,250), since the outline follows the synthesized cell area, which grew by 0.1%. The
grade's settings now name the 900 MHz width (155.574 um).

Distributor
-----------

The distributor met timing at global route but overflowed after the repairs there, which
added 178 buffers, 336 hold cells and 939 upsized cells::

    route: global route slack -7.6 ps setup, 8.7 ps hold, 158 tracks over capacity

The overflow sat in the middle of the column, 8 to 11 um from its west edge, on the lanes'
buses and the port logic. Two variants ran side by side from placement:

.. list-table::
   :header-rows: 1

   * - variant
     - global route, repaired
     - overflow (tracks)
     - after routing (flow)
   * - as the 900 MHz grade (15% of M3 and M5 held back)
     - -7.6 ps
     - 158
     - not routed
   * - placement density 0.55 instead of 0.60
     - -13.4 ps
     - 151
     - not routed
   * - 5% of M3 and M5 held back
     - -2.8 ps
     - 0
     - +1.7 ps, no routing violations

Spreading the cells did not help, because the crowded tracks carry the lane buses through the
column. The third variant is the grade's setting. Sign-off then read +19.2 ps of setup and
+5.0 ps of hold. The flow's own figure after its finishing stage was -2.4 ps, on the crossbar's
outputs to lane 3. We did not look into the difference.

Top
---

The first top carried two extra exceptions that sent the top's part of the reset bound to the
partitions' pins (330 and 550 ps). They cannot work with timing views: the view's setup arc at
``u_dist/rst_n`` holds the distributor's own reset path less its clock latency (295.6 ps at
SS), so the top's part would have had 34 ps. They were dropped, and the partitions hold their
parts in their own sign-off (run 023). The top then closed at +36.1 ps after routing in the
flow's timing, with the reset paths treated as in run 023.

Checked and not checked
-----------------------

Sign-off of each level ran on these layouts except for power and IR drop, which stopped on the
bench's clock period (1.111 ns against the 1.000 ns of the grade). The grade's configurations
now pass the bench ``+period_ns=1.0``.
