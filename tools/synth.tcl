# gatesyn script for one level: gatesyn tools/synth.tcl (settings come from tools.mk through the environment)
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  return $default
}

set level [setting LEVEL]
set results [setting RESULTS_DIR]
set reports [setting REPORTS_DIR $results]
file mkdir $results $reports
set_thread_count [setting THREADS 8]

# Libraries
# The standard cells come first: their Liberty is in ps and fF, and the first library sets the units.
# DFFHQx4 and DFFLQx4 have no scan twin, so every register must map to a DFFHQN that the scan swap can replace.
set dont_use [concat [setting DONT_USE_CELLS] [setting EXTRA_DONT_USE]]
read_liberty -dont_use $dont_use {*}[setting SLOW_LIBS]
foreach lib [concat [setting MACRO_LIBS] [setting BLOCK_LIBS]] { read_liberty $lib }
read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] { read_lef $lef }
flow_source [setting SETRC_FILE]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Design
set boxes {}
foreach module [setting BLACKBOXES] { lappend boxes -blackbox $module }
set defines {}
foreach definition [setting RTL_DEFINES] { lappend defines -define $definition }
read_rtl -top $level -ignore_assertions {*}$boxes {*}$defines {*}[setting RTL_FILES]

# Registers stay one to one with the RTL, store its polarity and keep their names, so that the layout can be
# checked register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
foreach module [setting KEEP_MODULES] { set_keep_hierarchy -ports $module }
foreach name [setting KEEP_INSTANCES] { lappend kept $name }

read_sdc -read_dir [setting SIGNOFF_SDC_DIR] [setting SDC_FILE]

# The tie cell of the exclusive-compare hook is edited by the ECO, so its cell and net must survive.
if {[info exists kept]} {
  foreach name $kept {
    set cells [get_cells -quiet $name]
    if {![llength $cells]} { error "KEEP_INSTANCES: $name is not in $level" }
    set_dont_touch $cells
  }
}
# Clock gates stay as instantiated, also where an enable turns out constant
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} { set_dont_touch $gates }
puts "kept clock gates: [llength $gates]"

synthesize -effort [setting EFFORT medium] -stages $results/stages

# Results
write_netlist -flat $results/1_synth.v
write_register_record $results/1_synth.registers.tsv
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 -format end > $reports/synth_ends.txt
report_checks > $reports/synth_path.txt

# Threshold mix: the share of each flavour among all cells (macros and black boxes aside)
set counts [dict create R 0 L 0 SL 0]
set area [dict create R 0.0 L 0.0 SL 0.0]
set total 0
set total_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|R|L)$} $master -> flavour]} continue
  set cell_area [get_property $cell area]
  dict incr counts $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + $cell_area}]
  incr total
  set total_area [expr {$total_area + $cell_area}]
}
set out [open $reports/synth_vt.txt w]
puts $out [format "%-6s %8s %8s %10s" flavour cells share area_um2]
foreach flavour {R L SL} {
  set share [expr {$total ? 100.0 * [dict get $counts $flavour] / $total : 0.0}]
  puts $out [format "%-6s %8d %7.1f%% %10.2f" $flavour [dict get $counts $flavour] $share [dict get $area $flavour]]
}
puts $out [format "%-6s %8d %8s %10.2f" all $total "" $total_area]
puts $out [format "worst_slack_ps %.1f" [worst_slack -max]]
close $out
