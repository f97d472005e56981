# Lane partition

set partition_levels {}
set top_routing_layer M6

# floorplan
# The outline is release 1.2's, whose base layers the spare cells must not
# move. A measured area would otherwise change it by a site whenever
# synthesis changes.
set kept_die_width 155.574
# The height that keeps the engine at 3:2, derived in the engine's settings
set die_height 65.88
set core_margin 0.54
set starting_utilization 0.54

# Macro groups: master and instance pattern
set macro_groups {
  insert_dir {fakeregfile_32x46  u_insert_directory.*}
  probe_dir  {fakeregfile_32x46  u_probe_directory.*}
  run_bank0  {fakeregfile_128x64 {u_run_memory.g_bank\[0\].*}}
  run_bank1  {fakeregfile_128x64 {u_run_memory.g_bank\[1\].*}}
}

# Macro columns from west to east, each a stack down from the north edge and
# one up from the south edge. A run macro is as tall as two directory macros,
# so the rows between the stacks run through the whole lane at one height.
# Insert copy: the first two columns and the north of the third, beside the
# insert loop and the head array. Probe copy: along the north, beside the probe
# path. Run memory: along the south toward the east, entry e of both banks
# side by side, so that each bank select stays beside its entry compare.
set macro_columns {
  {insert_dir {insert_dir insert_dir}}
  {insert_dir {insert_dir insert_dir}}
  {insert_dir run_bank0}
  {probe_dir  run_bank1}
  {probe_dir  run_bank0}
  {probe_dir  run_bank1}
  {probe_dir  run_bank0}
  {probe_dir  run_bank1}
  {probe_dir  run_bank0}
  {probe_dir  run_bank1}
}
set macro_west_zone 14.0
set macro_east_zone 6.0
set macro_mirrored_columns {}
set macro_zones_after {}
set macro_channel_min 3.0
set macro_halo {0.54 1.08}

# Pins: edge, share of the edge (from its west or south end), ports.
# Requests enter on the west and results leave on the east. Probes enter north
# of inserts because the distributor's probe ports lie north of its insert
# ports, which shortens the wires along the distributor. The register bus,
# clock, reset and scan come from the top's east column, so they sit on the
# east edge too, where the top can buffer them beside the lane.
set pin_regions {
  {left   0.50 1.00 {probe_*}}
  {left   0.00 0.50 {insert_*}}
  {right  0.20 0.80 {result_* event_*}}
  {right  0.80 1.00 {cfg_* clk rst_n scan_*}}
}

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# power grid
# The register files draw about 130 of the lane's 138 mW through their M4
# rails, and the drop analysis takes each macro's current at the middle of
# its rails. So each macro gets a pair of wide M5 straps of its own, centred
# on it (the offset is the first strap's centre line), with bar vias down to
# the rails and up to the M6 straps. The vertical halo stays under half the
# 0.48 um gap between stacked macros, so that no macro grid cuts the next
# one's edge rail.
set pdn_pin_layer M6
set pdn_straps {
  {M5 0.12  0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn_connects {
  {{M1 M2} {}}
  {{M2 M5} {}}
  {{M5 M6} {}}
}
set pdn_macro_grids {
  {directory_files {fakeregfile_32x46}  {M4 M5} {}}
  {run_files       {fakeregfile_128x64} {M4 M5} {}}
}
set pdn_macro_straps {
  directory_files {{{M5 0.216 0.096 6.08 2.884}} {{{M5 M6} {}}}}
  run_files       {{{M5 0.216 0.096 8.36 4.024}} {{{M5 M6} {}}}}
}
set pdn_macro_halo {0.54 0.24 0.54 0.24}

# placement
set place_density 0.62
set setup_margin 0

# Shared ties on register-file pins: net load (fF) and spread of the loads
# (um). The kit's tie cells carry no arc and no load limit, so each shared tie
# is held to the smallest inverter's load limit (46.08 fF at SS) less the
# slew margin below, which is eight 5 fF register-file pins.
set tie_load_limit 41.5
set tie_span_limit 10

# spare cells: grid reach (um), regions (whole core when empty), group kinds
# and counts, anchored groups, tie cell and the inputs that one tie takes.
# The reach and the group follow the specification (Spare cells). The
# exclusive compare's own group is split between the control port, where
# its register and write logic go, and the middle of the compare pins.
set spare_reach 40.8
set spare_regions {}
set spare_group {
  INVx2_ASAP7_75t_R 2  BUFx2_ASAP7_75t_R 2  NAND2x1p5_ASAP7_75t_R 2  NOR2x1p5_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1  OR2x2_ASAP7_75t_R 1  XOR2x2_ASAP7_75t_R 1  AO22x2_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1  HB1xp67_ASAP7_75t_R 1  SDFHx1_ASAP7_75t_R 2
}
set spare_anchored_groups {
  compare_port {port cfg_control_rdata} {
    SDFHx1_ASAP7_75t_R 1  BUFx2_ASAP7_75t_R 2  HB2xp67_ASAP7_75t_R 2  AO33x2_ASAP7_75t_R 1
    INVx1_ASAP7_75t_R 1  INVx3_ASAP7_75t_R 1
  }
  compare_pins {constant u_exclusive_tie.u_cell} {BUFx4_ASAP7_75t_R 1  INVx3_ASAP7_75t_R 1}
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_pins 14
set spare_flop_clock clk

# scan: chain, clock, partition pin that the chain continues from
set scan_chains {
  {0 clk {}}
  {1 clk {}}
}
set scan_band_height 5.4
set sync_first_stage_pattern {}

# clock tree: wire estimate layer, cells, skew bound (ps); repair margins
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew 25
# Register-file clock pins: a buffer of their own, so many buffers nearer the
# root than their leaf (about 18 ps ahead of the registers' mean at FF)
set macro_clock_lead 3
set macro_clock_buffer BUFx4_ASAP7_75t_SL
set macro_clock_pins {wclk rclk}
# Scan chains ordered again on the tree. A link costs its wire (um) and the
# weight (um/ps) for each ps beyond the tolerance (ps) by which the capture
# flop's late clock, less the common path's pessimism, follows the launch
# flop's early clock at the fast corner. About 38 ps of early clock-to-QN
# cover the hold time (6 to 9 ps), the uncertainty (8 ps) and the margin
# (10 ps) with some 12 ps to spare, and the tolerance leaves 3 ps of that
# for the placement estimate. A weight of 2.5 gives roughly 15 um of scan
# wire for each delay cell saved. Flops go in beside one of their nearest
# insert candidates and then move beside one of their nearest move
# candidates in a few passes.
set scan_clock_tolerance 9
set scan_clock_weight 2.5
set scan_insert_candidates 16
set scan_move_candidates 12
set scan_move_passes 2
# Hold margin on extracted wires, and the smaller one on estimates, which
# are met again after every step
set hold_margin 10
set early_hold_margin 5
# Hold repair alone may take the delay cells, which the platform bars with its *xp* cells
set hold_delay_cells {*/HB*xp67_ASAP7_75t_R}
# Share of the slew and load limits kept in hand (%) for the sign-off's own extraction
set slew_margin 10
set free_test_ports {scan_en}

# routing: global route capacity withheld by layer, and the miss at global
# route (ps) and the tracks over that capacity up to which detailed routing
# still starts
set route_adjustments {M3 0.15 M5 0.15}
set route_slack_allowance 20
set route_overflow_allowance 10

# metal-only ECO
# The changed nets keep twice the spacing on M4 and above, as the clock's own
# rule would, since the held clock wires lose it. Without it a rerouted net
# beside the clock root cost the top 5.6 ps of hold (runs 031, 032).
set eco_clock_spacing 1
