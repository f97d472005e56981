Run 033: release 1.3.1
======================

Release 1.3.1 is commit a2ca17f. From a clean clone of it, with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release THREADS=7`` ran both grades side by side and passed every step,
21 of 21 for each grade, in 89 minutes, with SIGNOFF PASS and the release bars for all ten
configurations, the record check included. The GDS of every level of both grades and both
revisions equals the layouts that the sign-off records were written from, byte for byte, and
every one but the 900 MHz exclusive-compare lane and top equals release 1.3's.

.. code-block:: text

   grade 900mhz
   run-asof_lane_eco        passed    530 s
       SIGNOFF PASS asof_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   run-asof_engine_eco      passed   1332 s
       SIGNOFF PASS asof_engine_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   21 passed, 0 failed

The only change against release 1.3 is the held route of the 900 MHz exclusive-compare
revision, whose changed nets now keep the clock's spacing on M4 to M6 (run 032).

.. list-table:: Sign-off and flat timing (ps), release 1.3 against release 1.3.1
   :header-rows: 1

   * - figure
     - 900 MHz, 1.3
     - 900 MHz, 1.3.1
     - 1 GHz, 1.3
     - 1 GHz, 1.3.1
   * - setup, lane / distributor / top
     - +38.0 / +22.2 / +50.0
     - +38.0 / +22.2 / +50.0
     - +12.3 / +18.3 / +34.9
     - +12.3 / +18.3 / +34.9
   * - hold, lane / distributor / top
     - +9.8 / +6.2 / +9.1
     - +9.8 / +6.2 / +9.1
     - +8.8 / +9.3 / +10.8
     - +8.8 / +9.3 / +10.8
   * - ECO lane, setup / hold
     - +36.7 / +8.3
     - +38.1 / +9.4
     - +12.1 / +8.7
     - +12.1 / +8.7
   * - ECO top, setup / hold (floor +5)
     - +50.0 / +3.5
     - +50.0 / +9.0
     - +34.9 / +7.8
     - +34.9 / +7.8
   * - flat setup at SS, base (ECO)
     - +16.1 (+16.1)
     - +16.1 (+16.1)
     - +4.4 (+4.2)
     - +4.4 (+4.2)
   * - flat hold at FF, base (ECO)
     - +10.3 (+8.8)
     - +10.3 (+10.3)
     - +10.0 (+10.0)
     - +10.0 (+10.0)
   * - reset assertion bound, flat at SS, base (ECO)
     - +61.6 (+61.6)
     - +61.6 (+61.6)
     - +38.8 (+38.8)
     - +38.8 (+38.8)

Every figure is now at or above the smaller of its release 1.2 figure and +5 ps. Cells, SLVT
share, IR drop and the spare cells are release 1.3's (run 031), since the base layouts are the
same files; engine power at TT reads 566.0 and 627.4 mW in the exclusive-compare revision
(566.0 and 627.3 mW in the base). The ECO's checks gave the same counts as before: no cell
added, removed, resized or moved, 82 and 80 cells on changed nets, 28 and 27 nets rerouted by
the sign-off command's frozen check, no clock or supply net rerouted, and the layers V1 to M6
differing between the revisions' GDS in both grades.

Not run: DRC beyond the sign-off command's windows, and the scan shift and equivalence of the
hand-off files themselves.
