Run 039: the ECO layer check held to the shared masks
=====================================================

The layer check of ``make eco-layers`` allowed every metal and via layer from M1 to M9 to
differ between the base and exclusive-compare GDS, which is more than the integration notes
promise (section Two revisions, shared masks): there only V1, M2, V2, M3, V3, M4, V4, M5, V5
and M6 may differ. From commit beef63d it allows those ten masks, in every datatype, and fails
on any other layer that differs, M1 and V6 and above included. No layout was changed for this
run.

Cases
-----

``make eco-layers-cases`` (``tests/cases/eco_layers_cases.py``) writes a base GDS of one cell
with one box on each of 18 layers and datatypes, and ECO files that move the boxes of given
layers by 0.5 um, and runs the check on each pair.

.. list-table:: The check's cases, commit beef63d and the check before it (commit 0e7b760)
   :header-rows: 1

   * - ECO file moves
     - verdict wanted
     - beef63d
     - 0e7b760
   * - nothing
     - PASS
     - PASS
     - PASS
   * - the ten ECO masks and M2's datatype 16
     - PASS
     - PASS
     - FAIL (M2 datatype 16, unnamed, classed as a marker)
   * - M1
     - FAIL naming M1
     - FAIL, M1.drawing
     - PASS
   * - M1 pin
     - FAIL naming M1 pin
     - FAIL, M1.pin
     - PASS
   * - V6
     - FAIL naming V6
     - FAIL, V6.drawing
     - PASS
   * - M7
     - FAIL naming M7
     - FAIL, M7.drawing
     - PASS
   * - the ten masks, M1 and M7
     - FAIL naming M1 and M7
     - FAIL, M1.drawing M7.drawing
     - FAIL (on M2's datatype 16 only)
   * - fin
     - FAIL naming fin
     - FAIL, fin.drawing
     - FAIL

So the cases fail on the check before the change (1 of 8 as wanted) and pass on the new one
(8 of 8).

Both grades
-----------

Every level of both grades was laid out again from commit 0e7b760 with 6 threads (the flow as
it stands after run 035, whose tops are not yet signed off again), and ``make eco`` and ``make eco-checks`` then ran on those
base layouts with the check of beef63d.

.. list-table:: ``make eco-checks``, both grades
   :header-rows: 1

   * - figure
     - 900 MHz
     - 1 GHz
   * - cells on nets whose connections changed, limit 200
     - 82 on 29 nets
     - 80 on 28 nets
   * - clock, supply and other signal nets rerouted beyond the changed ones
     - 0 of 743, 0 of 2, 0
     - 0 of 744, 0 of 2, 0
   * - ECO masks that differ, lane and engine
     - all ten
     - all ten
   * - held layers that differ, lane and engine
     - none
     - none
   * - verdict
     - PASS
     - PASS

The lane's and engine's base and ECO GDS files of this run (MD5):

.. list-table::
   :header-rows: 1

   * - file
     - 900 MHz
     - 1 GHz
   * - lane, base
     - 88814622982f0f66046e89c1fe0f8799
     - 5d8f2b6d615b16eb4f4b7f67306a81aa
   * - lane, exclusive compare
     - 473b8562e8b10747cb39c7a1698968cd
     - a9821242c0526a3e733f590b59c95a88
   * - engine, base
     - a1489f9607a9f9143a823770aa00db7c
     - 777e4b06a29d527dc8d8d1aecc6a9ea1
   * - engine, exclusive compare
     - fd445154122794730c7d1b8b85b9c623
     - 69dca4ef067600d543d68abd55ec130e

No real pair fails: the revisions of each grade differ only on the ten ECO masks, and M1 and
the layers above M6 are the same, as run 030 found with the looser check. The lane check takes
about 115 s and the engine about 180 s at 6 threads.

Not run: the four-way derivative has no exclusive-compare revision yet, so it has no ECO pair
to compare. The GDS files of this run were not compared with release 1.3.1's, whose build was
not on this machine.
