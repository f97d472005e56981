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
