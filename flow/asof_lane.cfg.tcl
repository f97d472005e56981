# Lane partition

set partition_levels {}
set top_routing_layer M6

# floorplan
set die_height 54.0
set core_margin 0.54
set starting_utilization 0.54

# Macro groups: master and instance pattern
set macro_groups {
  insert_dir {fakeregfile_32x46  u_insert_directory.*}
  probe_dir  {fakeregfile_32x46  u_probe_directory.*}
  run_memory {fakeregfile_128x64 u_run_memory.*}
}

# Macro columns from west to east, each with one macro at the north edge and
# one at the south edge. The insert copy comes first, beside the insert loop
# and the head array, and the probe copy sits under the run memory, whose
# read address it feeds. Pins face west into the channel before each column.
set macro_columns {
  {insert_dir insert_dir}
  {insert_dir insert_dir}
  {insert_dir insert_dir}
  {run_memory insert_dir}
  {run_memory probe_dir}
  {run_memory probe_dir}
  {run_memory probe_dir}
  {run_memory probe_dir}
  {run_memory probe_dir}
  {run_memory probe_dir}
  {run_memory probe_dir}
}
set macro_west_zone 12.0
set macro_east_zone 6.0
set macro_channel_min 3.0
set macro_halo {0.54 1.08}

# Pins: edge, share of the edge (from its west or south end), ports.
# Requests enter on the west and results leave on the east. The register bus,
# clock, reset and scan come from the top's east column, so they sit on the
# east edge too, where the top can buffer them beside the lane.
set pin_regions {
  {left   0.50 1.00 {insert_*}}
  {left   0.00 0.50 {probe_*}}
  {right  0.20 0.80 {result_* event_*}}
  {right  0.80 1.00 {cfg_* clk rst_n scan_*}}
}

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# power grid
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
  {register_files {fakeregfile_32x46 fakeregfile_128x64} {M4 M5} {}}
}
set pdn_macro_halo {0.54 0.54 0.54 0.54}

# placement
set place_density 0.62
set setup_margin 0

# scan: chain, clock, partition pin that the chain continues from
set scan_chains {
  {0 clk {}}
  {1 clk {}}
}
set scan_band_height 5.4
set sync_first_stage_pattern {}
