# Global route, repair on its parasitics, then detailed route and repair on extracted wires

source [file join [file dirname [info script]] setup.tcl]
read_corner_libraries {SS FF}
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
flow_exceptions
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
spare_padding

# Global route
# The upright layers, which have tracks to spare, keep some back for the detailed router
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build_dir/reports/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
write_report $build_dir/reports/5_route_global.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Repairs at both corners on the global routes
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $early_hold_margin
global_route -start_incremental
detailed_placement
set overflow [end_incremental_route $build_dir/reports/5_route_congestion_repaired.rpt]
check_placement

estimate_parasitics -global_routing
write_report $build_dir/reports/5_route_global_repaired.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  report_wire_length -summary
}
save_checkpoint 5_grt

# Detailed routing starts only from a global route without overflow that
# closes timing nearly
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: global route slack %.1f ps setup, %.1f ps hold, %d tracks over capacity" \
  $setup_slack $hold_slack $overflow]
if {$overflow > $route_overflow_allowance} {
  error "global route overflows by $overflow tracks: see $build_dir/reports/5_route_congestion_repaired.rpt"
}
if {$setup_slack < -$route_slack_allowance || $hold_slack < -$route_slack_allowance} {
  error "global route misses timing by more than $route_slack_allowance ps: see $build_dir/reports/5_route_global_repaired.txt"
}

# Layer and box of each shape of an instance pin, placed
proc iterm_shapes {iterm} {
  set shapes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set box [odb::Rect]
      $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $box
      lappend shapes [$geometry getTechLayer] $box
    }
  }
  return $shapes
}

# Block pins are reached on their own layer from the channel. A via dropped
# onto a register file pin from the layer above has its enclosure beside the
# macro's supply rails, which start 24 nm from the pins, and the router left
# 1,300 markers there. Strips of the layer above over each edge with pins keep
# such vias out while routing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reach 100
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]

  # Span of the pins on each edge, by layer
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach {layer box} [iterm_shapes $iterm] {
      set edges {}
      if {[$box xMin] == [$outline xMin]} {lappend edges west [$box yMin] [$box yMax]}
      if {[$box xMax] == [$outline xMax]} {lappend edges east [$box yMin] [$box yMax]}
      if {[$box yMin] == [$outline yMin]} {lappend edges south [$box xMin] [$box xMax]}
      if {[$box yMax] == [$outline yMax]} {lappend edges north [$box xMin] [$box xMax]}
      foreach {side low high} $edges {
        set key [list [$layer getName] $side]
        if {[dict exists $spans $key]} {
          lassign [dict get $spans $key] first last
          set low [expr {min($low, $first)}]
          set high [expr {max($high, $last)}]
        }
        dict set spans $key [list $low $high]
      }
    }
  }

  # A strip of the next layer up over each span
  dict for {key span} $spans {
    lassign $key layer_name side
    lassign $span low high
    set above [$tech findRoutingLayer [expr {[[$tech findLayer $layer_name] getRoutingLevel] + 1}]]
    if {$above eq "NULL"} continue
    set x [expr {$side eq "west" ? [$outline xMin] : [$outline xMax]}]
    set y [expr {$side eq "south" ? [$outline yMin] : [$outline yMax]}]
    if {$side in {west east}} {
      set box [list [expr {$x - $reach}] [expr {$low - $reach}] [expr {$x + $reach}] [expr {$high + $reach}]]
    } else {
      set box [list [expr {$low - $reach}] [expr {$y - $reach}] [expr {$high + $reach}] [expr {$y + $reach}]]
    }
    lappend strips [odb::dbObstruction_create $block $above {*}$box]
  }
}
puts "route: [llength $strips] strips over block pin edges"

# Detailed route
check_antennas
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1

# Repair on extracted wires, with rerouting
load_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Latest output delays that count from a register, as write_sdc gives them:
# a list of {value words}, where words are the rest of the command.
proc output_delays_from_registers {} {
  set file [file join $::build_dir route_output_delays.sdc]
  write_sdc -digits 6 $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  regsub -all {\\\n\s*} $text " " text
  set found {}
  foreach line [split $text \n] {
    if {![string match "set_output_delay *" $line] || [string first " -max " $line] < 0} continue
    if {[string first -reference_pin $line] < 0} continue
    if {![regexp {^set_output_delay (-?[0-9.]+) (.+)$} $line -> value words]} {
      error "output delay not understood: $line"
    }
    # With -add_delay a later value only merges (the larger stays), so the
    # words go without it and the value replaces the latest delay alone
    regsub { -add_delay} $words "" words
    lappend found [list $value $words]
  }
  return $found
}

# Each such delay made aim ps later; returns what restore_output_delays needs
proc aim_output_delays {aim} {
  if {$aim <= 0} {
    return {}
  }
  set delays [output_delays_from_registers]
  if {![llength $delays]} {
    error "routed_output_aim is set, but no output delay counts from a register"
  }
  foreach delay $delays {
    lassign $delay value words
    eval [list set_output_delay [expr {$value + $aim}]] $words
  }
  return $delays
}

proc restore_output_delays {delays} {
  foreach delay $delays {
    lassign $delay value words
    eval [list set_output_delay $value] $words
  }
}

# Port budgets on the extracted tree
# The port delays count from the register nearest the mean clock arrival,
# picked when the constraints are read. Read at the start of this stage, on
# a tree without wires, they named a register that shares more of its clock
# path with some launching registers than the one named on the extracted
# tree, where the views, the hand-off and sign-off pick it. The distributor's
# outputs to lanes 2 and 3 then read 10 to 19 ps better here than there.
# They are read again on extracted wires, so that the repair counts as those do.
extract_for_timing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
flow_exceptions
foreach clock [all_clocks] {
  set reference [at_mean_arrival $clock]
  if {[lsearch -exact $reference -reference_pin] >= 0} {
    puts "route: port delays of [get_name $clock] count from [get_full_name [lindex $reference end]]"
  }
}

if {[info exists routed_hold_pins]} {
  unset_path_exceptions -hold -to [get_pins $routed_hold_pins]
}
if {![info exists routed_setup_margin]} {
  set routed_setup_margin 0
}

# Aim past the output budgets
# The register that the port delays count from is picked anew in every
# session, among some 60 within 0.1 ps of the mean, and an output's required
# time moves with that register's early arrival and the clock path that it
# shares with the launching register. The distributor's lane outputs read
# +0.6 ps after this repair and -8.1 ps at the finishing stage and in the
# hand-off (900 MHz, run 031). Where a level sets routed_output_aim (ps), the
# repair here times every output's latest delay that much later, and the
# constraints as written are put back after it.
if {![info exists routed_output_aim]} {
  set routed_output_aim 0
}
set aimed_outputs [aim_output_delays $routed_output_aim]
puts [format "route: %d output delays aimed %.1f ps past their budgets" [llength $aimed_outputs] $routed_output_aim]

if {![info exists routed_hold_padding]} {
  set routed_hold_padding 1
}
repair_routed_design $routed_setup_margin $hold_margin {-skip_pin_swap} \
  [list -slew_margin $slew_margin -cap_margin $slew_margin] [list -output_drc $build_dir/reports/5_route_drc.rpt] \
  $routed_hold_padding
restore_output_delays $aimed_outputs

foreach strip $strips {
  odb::dbObstruction_destroy $strip
}

# Scan record, order as on the tree
file copy -force $build_dir/5_cts_scan_chains.txt $build_dir/5_route_scan_chains.txt
save_checkpoint 5_route

extract_for_timing
write_report $build_dir/reports/5_route_timing.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
