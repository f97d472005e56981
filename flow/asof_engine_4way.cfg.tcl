# Engine top, four-way derivative: settings that differ from the 900 MHz grade

# Partition outlines and clock pins, as their views give them
proc view_text {block} {
  set channel [open [file join [file dirname $::build_dir] $block views $block.lef]]
  set text [read $channel]
  close $channel
  return $text
}

proc view_size {block} {
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [view_text $block] -> width height]} {
    error "no SIZE in the view of $block"
  }
  return [list $width $height]
}

proc view_pin_x {block pin} {
  if {![regexp "\n\\s*PIN $pin\n.*?RECT\\s+(\[0-9.\]+)\\s+\[0-9.\]+\\s+(\[0-9.\]+)" [view_text $block] -> low high]} {
    error "no pin $pin in the view of $block"
  }
  return [expr {($low + $high) / 2.0}]
}

# floorplan
# Outline, 3:2 with the long side north-south (specification, Sizes and
# margins). The lanes take the next lane pitch up, 77.76 um, so the stack and
# the distributor are 4 x 74.52 + 3 x 3.24 = 307.8 um tall, and the die
# 2 x 0.54 + 307.8 + 6.48 + 16.2 = 331.56 um. At 3:2 that gives a width of
# 221.02 um, about 11 um more than the distributor, a lane, two channels and
# the 900 MHz grade's columns take. The east column takes it up. The channels
# carry the nets between partition pins unbuffered and their wire is part of
# the partition budgets, while the east column holds the top's own cells and
# both spines.
lassign [view_size asof_lane] lane_width lane_height
lassign [view_size asof_dist] dist_width dist_height
set stack_height [expr {$lanes * $lane_height + ($lanes - 1) * $lane_channel}]
set site_width 0.054
set die_height [expr {2 * $core_margin + $stack_height + $partition_channel + $north_strip}]
set die_width [expr {floor($die_height / $outline_ratio / $site_width + 1e-6) * $site_width}]
set east_column [expr {$die_width - 2 * $core_margin - $west_column - $dist_width - $lane_width - 2 * $partition_channel}]

# Block corners as the floorplan places them, on the level's grid
lassign $block_origin_grid grid_x grid_y
set stack_low [expr {ceil($core_margin / $grid_y - 1e-6) * $grid_y}]
set stack_top [expr {$stack_low + $stack_height}]
set dist_low [expr {ceil(($core_margin + $west_column) / $grid_x - 1e-6) * $grid_x}]
set dist_high [expr {$dist_low + $dist_width}]
set lane_low [expr {$dist_high + $partition_channel}]
set lane_high [expr {$lane_low + $lane_width}]
set core_high_x [expr {$die_width - $core_margin}]
set core_high_y [expr {$die_height - $core_margin}]

# Pins, as in the 900 MHz grade with the stack's new height
set stack_middle [expr {$core_margin + $stack_height / 2}]
set stack_end [expr {$core_margin + $stack_height}]
set pin_sequences [list \
  [list left $stack_middle $stack_end {probe0_ probe1_ probe2_ probe3_} {ts key tag valid ready} um] \
  [list left $core_margin $stack_middle {insert0_ insert1_ insert2_ insert3_} {ready valid row key ts} um]]
set pin_regions {}
foreach port {0 1 2 3} {
  set port_high [expr {$core_margin + $stack_height - $port * ($lane_height + $lane_channel)}]
  lappend pin_regions [list right [expr {$port_high - $lane_height}] $port_high [list result${port}_*] um]
}
lappend pin_regions {top 0.0 1.0 {ring_* ring_clk ring_rst_n scan_*}}

# clk enters where its wire to the distributor's clock pin, across and down
# to the stack's top, is as long as its wire east to the bend of the lanes'
# spine above their clock pins
set dist_clock_x [expr {$dist_low + [view_pin_x asof_dist clk]}]
set clock_x [expr {($dist_clock_x + $lane_high - ($die_height - $stack_top)) / 2}]
lappend pin_regions [list top [expr {$clock_x - 5.0}] [expr {$clock_x + 5.0}] {clk} um]

# rst_n and test_mode over the west channel, which the reset runs down
set west_channel_middle [expr {($dist_high + $lane_low) / 2}]
lappend pin_regions [list top [expr {$dist_high + 0.5}] [expr {$lane_low - 0.5}] {rst_n test_mode} um]

# power grid
# The M7 pairs are centred on the lanes' middle and on the distributor's by
# query on the placed partitions
set pdn_straps {
  {M5 0.12  0.072 5.4   0.300}
  {M6 0.288 0.096 5.4   0.513}
}
set pdn_centred_straps {
  {M7 0.544 0.072 10.8 asof_lane}
  {M7 0.544 0.072 0    asof_dist}
}

# placement
# The distributor's reset drivers and the reset spine start at the north end
# of the west channel, in the first rows above the stack's halo
set reset_source [list [format %.3f $west_channel_middle] [format %.3f [expr {$stack_top + 5.2}]]]
set placed_cones [list u_dist/rst_n $reset_source]
set reset_spine_source $reset_source

# spare cells: the east column and the north strip
set spare_regions [list \
  [list $lane_high $stack_low $core_high_x $stack_top] \
  [list $core_margin $stack_top $core_high_x $core_high_y]]


# Partition clocks
# The grade's leads stay. The taller distributor's views ask for about 9 ps
# more hold at FF at its west data pins, but a lead that covers it takes one
# more delay buffer ahead of the tree, which moves the top's registers about
# 21 ps later at SS, against the west valid inputs' setup. The top's hold
# repair on extracted wires covers the difference instead.
