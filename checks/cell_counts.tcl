# Cell counts of one level: synthesized, and placed with and without hold, clock and tie cells

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]

# Synthesized netlist
# Every instance line names a kit cell, a register file or a partition; any
# other module name means the netlist was not read as expected.
set netlist $build_dir/1_synth.v
if {![file exists $netlist]} {
  puts "FAIL cell_counts: no synthesized netlist $netlist"
  exit 1
}
set synthesized 0
set synthesized_macros 0
set synthesized_blocks 0
set stream [open $netlist]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\($} $line -> module instance]} continue
  if {$module eq "module"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $module]} {
    incr synthesized
  } elseif {[string match fakeregfile_* $module]} {
    incr synthesized_macros
  } elseif {$module in {asof_lane asof_dist}} {
    incr synthesized_blocks
  } else {
    puts "FAIL cell_counts: unknown module $module in $netlist"
    exit 1
  }
}
close $stream
if {$synthesized == 0} {
  puts "FAIL cell_counts: no kit cells found in $netlist"
  exit 1
}

# Placed design
# Hold cells are named by hold repair, clock cells by the tree builder and the
# flow's clock buffers (clkbuf*), tie cells by their masters.
set block [open_stage $stage]
set counts [dict create logic 0 hold 0 clock 0 tie 0 physical 0 macro 0 partition 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    if {[string match fakeregfile_* [$master getName]]} {
      dict incr counts macro
    } else {
      dict incr counts partition
    }
  } elseif {$type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]
            || [string match DECAP* [$master getName]]} {
    dict incr counts physical
  } elseif {[string match TIE* [$master getName]]} {
    dict incr counts tie
  } elseif {[string match hold* $name]} {
    dict incr counts hold
  } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
    dict incr counts clock
  } else {
    dict incr counts logic
  }
}
set placed [expr {[dict get $counts logic] + [dict get $counts hold] + [dict get $counts clock] + [dict get $counts tie]}]

puts "level $level, $stage"
puts [format "%-44s %8d" "synthesized kit cells" $synthesized]
puts [format "%-44s %8d" "placed kit cells, all but taps and fill" $placed]
puts [format "%-44s %8d" "  hold cells" [dict get $counts hold]]
puts [format "%-44s %8d" "  clock cells" [dict get $counts clock]]
puts [format "%-44s %8d" "  tie cells" [dict get $counts tie]]
puts [format "%-44s %8d" "placed without hold, clock and tie cells" [dict get $counts logic]]
puts [format "%-44s %8d" "taps and fill" [dict get $counts physical]]
puts [format "%-44s %8d" "register files" [dict get $counts macro]]
puts [format "%-44s %8d" "partitions" [dict get $counts partition]]
if {[dict get $counts macro] != $synthesized_macros || [dict get $counts partition] != $synthesized_blocks} {
  puts "FAIL cell_counts: $synthesized_macros register files and $synthesized_blocks partitions synthesized,\
    [dict get $counts macro] and [dict get $counts partition] placed"
  exit 1
}
exit 0
