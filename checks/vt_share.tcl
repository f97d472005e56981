# Share of SLVT cells among the placed logic cells

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_detail"}]
set block [open_stage $stage]

set limit 28.0
set cells [logic_cells $block]
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {[llength $cells] == 0} {
  verdict 0 slvt_share "no logic cells in $stage"
} else {
  set share [expr {100.0 * $slvt / [llength $cells]}]
  verdict [expr {$share <= $limit}] slvt_share [format "%.1f%% of %d cells (%d), limit %.0f%%" $share [llength $cells] $slvt $limit]
}

finish
