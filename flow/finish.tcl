# Fill, final checks, and the final database, netlist, parasitics and GDS

source [file join [file dirname [info script]] setup.tcl]
read_libraries SS
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Every row is filled, decaps first where they fit. Each threshold voltage
# has its own fill, which keeps the implant layers of its neighbours whole.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Routing, wiring and antenna checks on the filled layout
check_routes $build_dir/reports/6_final_drc.rpt
set violations [drt::detailed_route_num_drvs]
set wiring_faults [wiring_faults]
set antenna_faults [check_antennas -report_file $build_dir/reports/6_final_antennas.rpt]
puts "finish: $violations routing violations, $wiring_faults wiring faults, $antenna_faults antenna violations"

# Spares of each kind against the plan, none removed or sized by a repair
source [file join [file dirname [info script]] spare_plan.tcl]
set spare_faults 0
set spare_file [open $build_dir/reports/6_final_spares.txt w]
foreach item [spare_verdicts [ord::get_db_block]] {
  lassign $item ok text
  puts $spare_file "[expr {$ok ? "PASS" : "FAIL"}] spares $text"
  if {!$ok} {
    incr spare_faults
  }
}
close $spare_file
puts "finish: $spare_faults spare kinds differ from the plan"

# Register-file supply rails
# The register files are empty cells in the GDS, so the macro grid's vias
# onto their M4 rails stand alone once a parent reads this layout, and each
# via's short M4 pad breaks the M4 width rule there. The rails are drawn
# again on their nets in this level's own layout, over the macros' pins.
# Each stops 0.2 um short of its pin's ends, because a 128x64 file's rails
# start 24 nm from its signal pins, where the routes that end on those pins
# then broke the M4 end-to-end spacing at the top.
set rail_inset [expr {round(0.2 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set rail_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set wire [odb::dbSWire_create [$iterm getNet] ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set box [odb::Rect]
        $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $box
        if {[$box dx] > [$box dy]} {
          $box init [expr {[$box xMin] + $rail_inset}] [$box yMin] [expr {[$box xMax] - $rail_inset}] [$box yMax]
        } else {
          $box init [$box xMin] [expr {[$box yMin] + $rail_inset}] [$box xMax] [expr {[$box yMax] - $rail_inset}]
        }
        odb::dbSBox_create $wire [$geometry getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        incr rail_count
      }
    }
  }
}
puts "finish: $rail_count register-file rails drawn"

write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
file copy -force $build_dir/5_route_scan_chains.txt $build_dir/6_final_scan_chains.txt

# GDS with the kit's cells and the partitions' own. The register files have
# no layout of their own and stay empty cells.
set cell_gds $::env(CELL_GDS)
foreach block $partition_levels {
  lappend cell_gds [file dirname $build_dir]/$block/6_final.gds
}
write_layout_gds $::env(LAYOUT_TECH) $cell_gds {^fakeregfile_.*} $build_dir/6_final.gds

# A layout with faults gets no database, so that make runs the stage again
if {$violations > 0 || $wiring_faults > 0 || $antenna_faults > 0 || $spare_faults > 0} {
  error "the final layout has faults: see $build_dir/reports/6_final_drc.rpt and 6_final_spares.txt"
}

load_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $build_dir/6_final.spef

# Final timing as the views and the hand-off read it: this extraction, and
# the constraints read again on it, so that the port delays count from the
# register nearest the mean on the extracted tree
read_spef $build_dir/6_final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $build_dir/6_final.sdc
write_report $build_dir/reports/6_final_timing.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_clock_skew -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

# A layout that misses timing under its own constraints gets no database
# either: the distributor's lane outputs once read -8.1 ps here and in the
# hand-off while the routing stage had read +0.6 ps (run 031)
set final_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set final_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "finish: worst slack %.1f ps setup, %.1f ps hold" $final_setup $final_hold]
if {$final_setup < 0 || $final_hold < 0} {
  error [format "the final layout misses timing under its constraints (setup %.1f ps, hold %.1f ps): see %s" \
    $final_setup $final_hold $build_dir/reports/6_final_timing.txt]
}
write_db $build_dir/6_final.odb
