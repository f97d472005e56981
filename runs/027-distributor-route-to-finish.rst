Run 027: the distributor's lane outputs between routing and finish
===================================================================

In release 1.2 the 1 GHz distributor's outputs to lanes 2 and 3 (path class ``to_partition``)
read up to 19 ps less after the finishing stage than after the routing stage's last repair, and
the grade's last repair aimed 20 ps past the period to cover it (run 024). We took the release
build's ``5_route.odb`` and ``6_final.odb`` and timed the worst of those paths both ways.

The parasitics are not the cause. The coupled SPEF and the extraction for timing gave the same
slacks on either database, the fill moved the mean clock arrival by 0.05 ps, and the finishing
stage's check-only route left the wiring as it was (174,053 um and 215,304 vias in both). The
data arrival on ``lane3_insert_row[23]`` was 511.79 ps in both. Only the capture side differed:

.. list-table:: ``lane3_insert_row[23]`` at SS, release 1.2's 1 GHz distributor (ps)
   :header-rows: 1

   * - constraints read
     - reference register
     - latency
     - common-path credit
     - slack
   * - before any wire (routing and finishing stages)
     - ``g_port[0].u_insert_port.head_extra[0]``
     - 223.50
     - 19.19
     - 20.91
   * - after the SPEF (views, hand-off, sign-off)
     - ``g_port[1].u_insert_port.entry1[17]``
     - 221.86
     - 10.89
     - 10.96

The output budget counts from the register whose clock arrival is nearest the mean, and that
register is picked when the constraints are read. The routing stage read them once, on the tree
without wires, and picked a register that shares about 8 ps more clock path with the lane 2 and
lane 3 crossbars than the one picked on extracted wires. Its last repair then counted from it.
Over all 1,020 lane outputs the difference was up to 10.4 ps on lanes 2 and 3 and about 2 ps on
lanes 0 and 1; the 19 ps of run 024 came from an earlier layout that was not rebuilt here.

The fix reads the constraints again on the extracted tree before the last repair
(``flow/route.tcl``, which logs the register it counts from), and the final report reads the
SPEF back and the constraints after it, as the views and the hand-off do (``flow/finish.tcl``).
The 20 ps aim past the period is gone. On release 1.2's 1 GHz distributor, from its
``5_cts.odb``:

.. list-table:: 1 GHz distributor, setup / hold by class (ps)
   :header-rows: 1

   * - class
     - before, routing
     - before, finish
     - after, routing
     - after, finish
   * - ``to_partition``
     - 20.5 / 40.9
     - 11.0 / 92.0
     - 3.4 / 39.3
     - 3.8 / 92.0
   * - lane 3 outputs
     - 20.8
     - 11.0
     - 5.9
     - 6.3
   * - register to register
     - 21.0 / 10.1
     - 20.9 / 30.8
     - 10.8 / 10.1
     - 10.7 / 30.8

After the fix every lane output reads within -0.4 to +0.2 ps between the two stages. The
sign-off command's timing (``--only timing``) gave +16.1 / +8.6 ps against release 1.2's +26.5 /
+7.9 ps, since without the aim past the period the register-to-register paths keep about 10 ps
in the flow instead of 21. On the 900 MHz distributor the same scripts took the lane outputs
from +0.3 to +3.9 ps at routing and from +3.2 to +5.8 ps at finish, and its last repair added 66
hold buffers instead of 226, since the input budgets also count from the new reference. So the
900 MHz layouts change at the last repair too.

Without the aim past the period the 1 GHz distributor with spare cells reached global route up
to 21.4 ps short on its lane outputs, against an allowance of 20 ps, and its routing allowance
became 30 ps, as in the lane (run 029). These runs were made with the stage scripts called
directly from the release build, so only the distributor's routing and finishing stages were
rerun here; the rebuilt levels are in run 029.

Open: the reference is one of some 60 registers within 0.1 ps of the mean on the final SPEF,
and with each of them as the reference the worst lane 3 output reads between 10.5 and 20.0 ps.
The routing stage picks over both corners at once, the views and sign-off at one corner each,
so a later layout can land about 10 ps either way on these outputs. A budget that takes no
credit from the reference's clock path would remove that, and was not tried.
