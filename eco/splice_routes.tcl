# Metal-only ECO: the changed nets' routes into the patched DEF, then checks and final views

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] def_nets.tcl]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports
set start [clock milliseconds]

# Splice
lassign [def_nets $eco_dir/patched.def] head names statements tail
lassign [def_nets $eco_dir/held_route.def] scratch_head scratch_names scratch_statements

# The router draws only the library's vias, so the scratch DEF has the same
# generated vias as the patched one. A new one would be lost here.
proc vias_section {text} {
  set first [string first "\nVIAS " $text]
  set last [string first "\nEND VIAS\n" $text]
  return [string range $text $first $last]
}
if {[vias_section $scratch_head] ne [vias_section $head]} {
  error "the scratch route has vias that $eco_dir/patched.def does not define"
}

set channel [open $eco_dir/routed_nets.txt]
set routed [split [string trim [read $channel]] \n]
close $channel
foreach name $routed {
  if {![dict exists $statements $name] || ![dict exists $scratch_statements $name]} {
    error "routed net $name is not in both $eco_dir/patched.def and $eco_dir/held_route.def"
  }
  # The patched statement is the scratch one up to its wiring
  set bare [string range [dict get $statements $name] 0 end-2]
  set wired [dict get $scratch_statements $name]
  if {![string match "* ;" [dict get $statements $name]] || [string first "$bare\n      + ROUTED " $wired] != 0} {
    error "net $name has other connections in the scratch route than in $eco_dir/patched.def"
  }
  dict set statements $name $wired
}

set channel [open $eco_dir/spliced.def w]
puts -nonewline $channel $head
puts $channel "NETS [llength $names] ;"
foreach name $names {
  puts $channel [dict get $statements $name]
}
puts -nonewline $channel $tail
close $channel
puts "splice: [llength $routed] nets spliced into $eco_dir/spliced.def"

# Checks of the spliced layout in a database of its own
read_libraries SS
read_physical
read_def $eco_dir/spliced.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    puts "splice: net [$net getName] has no wiring"
    incr open_nets
  }
}
check_placement
check_routes $eco_dir/reports/6_final_drc.rpt
set violations [drt::detailed_route_num_drvs]
set wiring_faults [wiring_faults]
set antenna_faults [check_antennas -report_file $eco_dir/reports/6_final_antennas.rpt]
puts "splice: $violations routing violations, $wiring_faults wiring faults, $antenna_faults antenna violations,\
  $open_nets nets without wiring"

# Final views, as the finish stage writes them
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
write_sdc $eco_dir/6_final.sdc
set cell_gds $::env(CELL_GDS)
foreach block $partition_levels {
  lappend cell_gds [file dirname $build_dir]/$block/6_final.gds
}
write_layout_gds $::env(LAYOUT_TECH) $cell_gds {^fakeregfile_.*} $eco_dir/6_final.gds

# A layout with faults gets no database, so that make runs the step again
if {$violations > 0 || $wiring_faults > 0 || $antenna_faults > 0 || $open_nets > 0} {
  error "the ECO layout has faults: see $eco_dir/reports/6_final_drc.rpt"
}
write_db $eco_dir/6_final.odb
puts [format "splice: %.1f s to the final database" [expr {([clock milliseconds] - $start) / 1000.0}]]

load_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $eco_dir/6_final.spef
extract_for_timing
write_report $eco_dir/reports/6_final_timing.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_clock_skew -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
