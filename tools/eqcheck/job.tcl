#!/usr/bin/env tclsh
# tclsh job.tcl JOB.yaml TOP CLOCKS WALL_SECONDS THREADS LIBS IGNORED_CELLS NETLIST : writes an eqcheck job
# for in/reference.v against in/netlist.v, both below the job's folder.
lassign $argv job top clocks wall threads libs ignored netlist

proc quoted {items} { return "\[[join [lmap item $items { format '%s' $item }] {, }]\]" }

# Cells without function (taps, fill) are left out only where the netlist holds them
set in [open $netlist r]
set masters {}
foreach line [split [read $in] \n] {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master]} { dict set masters $master 1 }
}
close $in
set present {}
foreach pattern $ignored {
  if {[llength [lsearch -all -glob [dict keys $masters] $pattern]]} { lappend present $pattern }
}

set out [open $job w]
puts $out "input_paths:"
puts $out {  - ['in/reference.v', 'in/reference.v.boxes']}
puts $out {  - ['in/netlist.v', 'in/reference.v.boxes']}
puts $out "verilog_design1_top: '$top'"
puts $out "verilog_design2_top: '$top'"
puts $out "liberty_files: [quoted $libs]"
puts $out "mode: replace"
puts $out "golden_x: free"
puts $out "coarse_cells: true"
puts $out "clock: [quoted $clocks]"
if {[llength $clocks] > 1} { puts $out "control_rule: off" }
puts $out "constants: {scan_en: 0}"
if {[file isdirectory [file join [file dirname $job] in stages]]} { puts $out {hints: ['in/stages']} }
if {[llength $present]} { puts $out "ignored_cells: [quoted $present]" }
puts $out "budget_wall_s: $wall"
puts $out "threads: $threads"
puts $out "report_json: 'report.json'"
puts $out "log_file: 'eqcheck.log'"
close $out
