# Starting utilization of the specification: scan-inserted cell area over the
# core less the macros, at the floorplan

source [file join [file dirname [info script]] common.tcl]

set starting_targets {asof_lane 54.0 asof_dist 52.0}
set block [open_stage 2_floorplan]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set cell_area 0.0
set plain_flops 0
foreach inst [logic_cells $block] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match DFFHQN* [$master getName]]} {
    incr plain_flops
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
verdict [expr {$plain_flops == 0}] scan_flops "$plain_flops plain flops left at the floorplan"
if {[dict exists $starting_targets $level]} {
  set target [dict get $starting_targets $level]
  verdict [expr {abs($utilization - $target) <= 1.0}] starting_utilization \
    [format "%.1f%% against %.1f%% (cells %.1f um2, core %.1f um2, macros %.1f um2)" \
      $utilization $target $cell_area $core_area $macro_area]
} else {
  puts [format "INFO starting_utilization: %.1f%% (no target at this level)" $utilization]
}

finish
