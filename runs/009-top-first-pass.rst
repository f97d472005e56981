Run 009: the top's first pass to GDS
====================================

The top went through every stage with the routed partitions as hardened blocks (their views from
runs 007 and 008), using the stages committed in 5d777ee: the partitions' clock pins hang on an
input buffer and a spine buffered at their centroid, nets that run only between partition pins
cross the channels straight, and the reset driver cones are placed where the settings name them.
The figures below come from the last top layout built during this work, at 01:34; a rebuild
from the committed files has not been compared with it.

The flow's own final report, which times the top against the partitions' Liberty views, gave
+51.6 ps setup and +42.6 ps hold, with no router marker (``reports/6_final_drc.rpt`` empty).
Flat timing of the whole hierarchy (``make flat-timing``, every level's final netlist with its
own extracted parasitics, the partitions' at each instance) tells otherwise::

    mode func,  corner SS: engine setup  -93.7 ps, hold +14.4 ps
    mode func,  corner FF: engine setup +210.0 ps, hold -14.9 ps
    mode shift, corner SS: engine setup +3529.2 ps, hold +14.4 ps
    mode shift, corner FF: engine setup +3739.4 ps, hold -14.9 ps

Inside each lane placement and the distributor, and on the paths between the distributor and
each lane, both setup and hold are positive in every mode and corner (the lowest hold is +8.1 ps,
on the distributor's outputs into lane 0). The misses are on the top's own paths, which the views
time with the partitions' pin arcs alone. That difference between view-based and flat timing is
the first thing to read in the next pass, path by path.

Partial sign-off runs of the top in this pass found, besides the timing above:

* drc: 812 markers of rule M4.W.3 (an M4 vertical wire whose width is an even multiple of the
  minimum), around x 84 to 85 um, y 270 um, in the north strip, which stock blocks never break.
  The clock spine's wide wires are the first suspect.
* structure: ``scan_out[2]`` had drivers that can fight, since a partition's scan output net kept
  the port's name after stitching; the stitching stage now renames it.
* crossings: the ring handshake, its held data and the resets were unlisted; the top's
  configuration now lists them with their reasons.
* levels: the partitions' whole runs had not yet passed at that time; both pass now (runs 007
  and 008).

So the top is not signed off. What a whole run of the committed top gives is recorded with the
next pass.

Whole run of the final top layout
---------------------------------

The last layout of this pass (M7 strap pairs centred on the partitions' supply pins, commit
after 5cfd6a9) went through a whole sign-off run with the partitions' passing runs beside it::

    SIGNOFF FAIL: 27 passed; failed: ir; open: drc, record

The ir failure was only the two pending rows above, which no longer matched a failure: the drop
is 0.87% on both rails against 1% (it was 8.63% and 8.05%; the analysis draws each lane's current
at the middle of its M6 pins, and 5 um of M6 to the nearest M7 strap cost 60 mV). Those rows are
removed. Setup +30.5 ps at SS and hold +11.9 ps at FF against the partition views, clock latency
304 ps with 20 ps of skew, 8,610 cells of the top's own (87,123 over all levels), 564 mW.

The 812 M4.W.3 markers are not in the north strip, as first read: they all lie inside the lanes,
on the lane's register-file bar vias, which the macros' M4 rails cover in the lane's own run but
which stand alone at the top, where the macros inside the lane GDS are empty.

Flat timing of this layout misses by -180.7 ps setup at SS, all on ``rst_n`` into the lanes' and
the distributor's synchronous resets under the one-cycle reset bound: the partitions' views fold
their internal reset fan-out into the ``rst_n`` arc, and their input budget leaves no time for
the top's distribution. At FF the result outputs miss hold by 7.4 ps against the flat mean clock
arrival, which the lanes' registers dominate. So the flat misses are not the top's own paths
alone, as the first reading above said.
