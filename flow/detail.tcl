# Detailed placement with design and setup repair on placement parasitics

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 4_stitch

estimate_parasitics -placement
repair_design

# Shared ties
# Repair gives every tied pin its own tie cell. Where a level sets a load
# limit, the ties of one register file's pins of one value are merged again
# in runs along its edge, and their nets are kept whole by later repairs.
if {[info exists tie_load_limit]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wire_capacitance [expr {[signal_wire_capacitance] * 1e9}]

  proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
  }

  proc tie_net {inst} {
    return [[tie_output $inst] getNet]
  }

  # Ties whose one load is a pin of a block, by block and tie cell
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_TIEHIGH" && [[$inst getMaster] getType] ne "CORE_TIELOW"} continue
    set net [tie_net $inst]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [tie_output $inst]]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
    set load [lindex $loads 0]
    if {![[[$load getInst] getMaster] isBlock]} continue
    set box [$load getBBox]
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set capacitance [get_property [$pin liberty_port] capacitance]
    dict lappend groups [list [[$load getInst] getName] [[$inst getMaster] getName]] \
      [list [$box xCenter] [$box yCenter] $inst $load $capacitance]
  }

  # Runs along each edge, within the load and spread limits
  set kept 0
  set removed 0
  dict for {key ties} $groups {
    set runs {}
    set run {}
    foreach tie [lsort -integer -index 1 [lsort -integer -index 0 $ties]] {
      set trial [concat $run [list $tie]]
      set xs [lmap item $trial {lindex $item 0}]
      set ys [lmap item $trial {lindex $item 1}]
      set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      set load [expr {[tcl::mathop::+ {*}[lmap item $trial {lindex $item 4}]] + $span * $wire_capacitance}]
      if {$run ne {} && ($load > $tie_load_limit || $span > $tie_span_limit)} {
        lappend runs $run
        set run [list $tie]
      } else {
        set run $trial
      }
    }
    lappend runs $run

    # The tie beside the middle of each run drives it
    foreach run $runs {
      set driver [lindex $run [expr {[llength $run] / 2}] 2]
      set net [tie_net $driver]
      foreach tie $run {
        lassign $tie x y inst load
        if {$inst eq $driver} continue
        set old_net [$load getNet]
        $load disconnect
        $load connect $net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
        incr removed
      }
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "detail: register-file pins tied by $kept tie cells, $removed removed"
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
check_placement

# Scan record, order as stitched
file copy -force $build_dir/4_stitch_scan_chains.txt $build_dir/5_detail_scan_chains.txt
save_checkpoint 5_detail

# Reports: timing at the slow corner and the global route estimate
estimate_parasitics -placement
write_report $build_dir/reports/5_detail_timing.txt {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  report_cell_usage
}
write_report $build_dir/reports/5_detail_route_estimate.txt {
  global_route -congestion_report_file $build_dir/reports/5_detail_congestion.rpt -allow_congestion -verbose
  report_wire_length -summary
}
