# Distributor partition, four-way derivative: settings that differ from the 900 MHz grade

# floorplan
# As tall as the four-way lane stack, four lanes of 74.52 um and three
# channels of 3.24 um (lane pitch 77.76 um, 9 x 8.64), and as wide as the
# measured area at the starting utilization asks (specification, Sizes and
# margins)
unset kept_die_width
set lane_height 74.52
set die_height [expr {4 * $lane_height + 3 * $lane_channel}]

# Each lane's outputs face that lane, probes above inserts, as in the 900 MHz grade
set pin_regions {}
foreach lane {0 1 2 3} {
  set lane_low [expr {(3 - $lane) * ($lane_height + $lane_channel)}]
  set lane_middle [expr {$lane_low + $lane_height / 2}]
  set lane_high [expr {$lane_low + $lane_height}]
  lappend pin_regions [list right [expr {$lane_middle / $die_height}] [expr {$lane_high / $die_height}] [list lane${lane}_probe_*]]
  lappend pin_regions [list right [expr {$lane_low / $die_height}] [expr {$lane_middle / $die_height}] [list lane${lane}_insert_*]]
}
lappend pin_regions {top 0.0 1.0 {cfg_* event_* clk scan_*}}
set reset_height [expr {$die_height / 2}]
lappend pin_regions [list right [expr {$reset_height - 0.5}] [expr {$reset_height + 0.5}] {rst_n} um]

# routing
# The far lanes' outputs came out 13 to 32 ps better at the finishing stage
# than at global route in the first layouts (-40.9 to -27.4, -8.6 to +11.1
# and -21.2 to +10.7 ps), so detailed routing starts from a miss of up to
# 40 ps
set route_slack_allowance 40
