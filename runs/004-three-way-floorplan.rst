Run 004: floorplans for the three-way lane
==========================================

The three-way lane of run 003 placed as a 190 x 54 um strip, which would have made the engine
wider than tall. We derived the lane height from the measured areas so that the engine keeps its
3:2 outline with the long side north-south (the derivation stands in ``flow/asof_engine.cfg.tcl``
and in the specification's floorplan section): a lane needs 3,420 / 0.54 um2 of rows plus 3,677
um2 of macros, the distributor 2,610 / 0.52 um2, and the equation H = 1.5 W gives a lane height
of 66.2 um, rounded down to 65.88 um so that the lane pitch stays a multiple of 8.64 um and rows
and M4/M6 tracks stay in step. The north strip takes up the rounding.

.. list-table::
   :header-rows: 1

   * - step
     - level
     - change
     - WNS (ps)
     - TNS (ps)
     - overflow
     - cells
   * - L1
     - lane
     - height 65.88 um, inserts north of probes
     - +55.5
     - 0
     - 0
     - 20,012
   * - L3
     - lane
     - probes north of inserts, macros mirrored to put pins on M4 tracks
     - +51.8
     - 0
     - 0
     - 20,090
   * - D1
     - distributor
     - height 273.24 um, lane outputs inserts north of probes
     - -3.7
     - -9.8
     - 6,981
     - -
   * - D2
     - distributor
     - lane outputs probes north of inserts, like the engine's west ports
     - +11.8
     - 0
     - 0
     - -
   * - D3
     - distributor
     - M5 straps every 10.8 um instead of 5.4 um
     - -12.2
     - -25.9
     - 0
     - -
   * - D4
     - distributor
     - final settings
     - +11.1
     - 0
     - 0
     - 16,002
   * - E2
     - engine
     - outline 199.96 x 299.97 um (1.5001)
     - +115.0
     - 0
     - 0
     - 6,189

The distributor decided the pin order. With the lanes' inserts north of their probes, every
probe bus to a northern lane and every insert bus to a southern one ran the full height beside
the other crossbar, and global routing overflowed by 6,981 tracks. With probes north of inserts in
every lane, as at the engine's west edge, the wire length fell from 324k to 277k um and the overflow
went to zero. Its vertical layers remain the risk: about 624 nets cross its middle and 849 to 881
cross its quarter points, against about 900 M3 and M5 tracks in its 18.5 um core, and the estimate
puts 64% of the die above what detailed routing can fill (peak 135% at 14.8, 204.1 um). Detailed
routing has not been run on it yet.

Worst placed paths, from ``build/LEVEL/reports/5_detail_timing.txt``::

    asof_lane    worst slack max 51.8   u_run_memory.g_banks.read_bank_q -> entry search
    asof_dist    worst slack max 11.1   rst_n (input port) -> insert3_ready (output port)
    asof_engine  worst slack max 115.0  rst_n (input port) -> u_core_reset_sync.second_stage

The insert loop placed at about +65 ps. The distributor's worst path is the reset gating of the
ready outputs (R4), which crosses the distributor's full height from its north-edge reset pin.
The engine was placed against views of the placed partitions, which have no clock tree.

Pictures of the three placements are in ``runs/images/``. Not run here: clock tree, hold repair
and routing, so the cell counts hold no hold buffers.
