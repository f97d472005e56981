# Engine top

set partition_levels {asof_lane asof_dist}
set top_routing_layer M7

# floorplan
# From west to east: the distributor column, the four lanes stacked from the
# north, and the column for the result crossbar and counters. The ring
# controller, clocks and scan sit in the strip along the north edge.
set lanes 4
set partition_channel 6.48
set east_column 10.8
set north_strip 16.2
set core_margin 0.54
set macro_columns {}
# Halos of half the channel and more leave the channels without rows, so the
# top's cells go to the east column and the north strip
set macro_halo {3.3 3.3}

# Pins. West: each port beside its pins on the distributor, probes on the
# northern half and inserts on the southern half, port 0 first. East: the
# result ports, port 0 at the north. North: ring, clocks, resets and scan.
set stack_height [expr {4 * 54.0 + 3 * $partition_channel}]
set pin_regions {}
foreach port {0 1 2 3} {
  set north [expr {$core_margin + $stack_height * (1.0 - $port / 8.0)}]
  set eighth [expr {$stack_height / 8.0}]
  lappend pin_regions [list left [expr {$north - $eighth}] $north [list probe${port}_*] um]
  lappend pin_regions [list left [expr {$north - 5 * $eighth}] [expr {$north - 4 * $eighth}] [list insert${port}_*] um]
  set lane_high [expr {$core_margin + $stack_height - $port * (54.0 + $partition_channel)}]
  lappend pin_regions [list right [expr {$lane_high - 54.0}] $lane_high [list result${port}_*] um]
}
lappend pin_regions {top 0.0 1.0 {ring_* clk ring_clk rst_n ring_rst_n scan_* test_mode}}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# power grid
# Rails and M5/M6 straps where the top has cells, M7 straps over the whole die
# crossing the partitions' M6 supply pins.
set pdn_pin_layer M7
set pdn_straps {
  {M5 0.12  0.072 5.4  0.300}
  {M6 0.288 0.096 5.4  0.513}
  {M7 0.544 0.352 10.8 1.000}
}
set pdn_connects {
  {{M1 M2} {}}
  {{M2 M5} {}}
  {{M5 M6} {}}
  {{M6 M7} {0.08 0.08}}
}
set pdn_macro_grids {
  {partitions {asof_lane asof_dist} {M6 M7} {0.08 0.08}}
}
set pdn_macro_halo {1.08 1.08 1.08 1.08}

# placement
set place_density 0.55
set setup_margin 0

# scan: chain, clock, partition pin that the chain continues from.
# The top's own clk flops follow lanes 1 to 3, chain 8 holds the ring_clk flops.
set scan_chains {
  {2 clk u_lane1/scan_out[0]}
  {3 clk u_lane1/scan_out[1]}
  {4 clk u_lane2/scan_out[0]}
  {5 clk u_lane2/scan_out[1]}
  {6 clk u_lane3/scan_out[0]}
  {7 clk u_lane3/scan_out[1]}
  {8 ring_clk {}}
}
set scan_band_height 5.4
set sync_first_stage_pattern {*sync.first_stage*}
