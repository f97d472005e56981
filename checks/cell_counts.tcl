# Cell counts of one level: synthesized, and placed by class, spares apart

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
set counts [dict create logic 0 hold 0 clock 0 tie 0 spare 0 physical 0 macro 0 partition 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set type [$master getType]
  if {[string match spare_* $name]} {
    dict incr counts spare
  } elseif {$type eq "BLOCK"} {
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
set others [expr {[dict get $counts logic] + [dict get $counts hold] + [dict get $counts clock] + [dict get $counts tie]}]
set placed [expr {$others + [dict get $counts spare]}]

# Release 1.2's counts (run 025): placed, hold, clock and tie cells without
# spares. The cells other than spares grow by at most 1% over them, the spares
# with their ties add at most 1% of the level's cells, and the 1 GHz grade
# keeps the caps that release 1.2 met.
# The four-way derivative's lane has only the plan's estimate of 26,000
# placed cells, which is shown but not held; its distributor and top keep the
# 900 MHz grade's RTL and are held to release 1.2's counts as they are.
set grade 900mhz
if {[info exists ::env(GRADE_SETTINGS)]} {
  regexp {_(1ghz|4way)\.cfg\.tcl$} $::env(GRADE_SETTINGS) -> grade
}
set release {
  900mhz {asof_lane {21549 1391 656 170} asof_dist {21339 2840 259 0} asof_engine {8963 849 86 9}}
  1ghz {asof_lane {22435 1370 698 171} asof_dist {21314 2869 246 0} asof_engine {8100 230 102 8}}
  4way {asof_lane {26000 0 0 0} asof_dist {21339 2840 259 0} asof_engine {8963 849 86 9}}
}
set estimated [expr {$grade eq "4way" && $level eq "asof_lane"}]
set caps {1ghz {asof_lane 22600 asof_dist 22400 asof_engine 9400}}
lassign [dict get $release $grade $level] release_placed release_hold release_clock release_tie
set release_logic [expr {$release_placed - $release_hold - $release_clock - $release_tie}]

proc row {label value {reference {}}} {
  if {$reference eq {}} {
    puts [format "%-44s %8d" $label $value]
  } else {
    set change [expr {$reference > 0 ? [format "%+7.2f%%" [expr {100.0 * ($value - $reference) / $reference}]] : ""}]
    puts [format "%-44s %8d %8d %s" $label $value $reference $change]
  }
}
puts "level $level, $stage, $grade; columns: count, [expr {$estimated ? "the plan's estimate" : "release 1.2"}], change"
row "synthesized kit cells" $synthesized
row "placed kit cells, all but taps and fill" $placed
row "  spares and their ties" [dict get $counts spare]
row "  other cells" $others $release_placed
row "    hold cells" [dict get $counts hold] $release_hold
row "    clock cells" [dict get $counts clock] $release_clock
row "    tie cells" [dict get $counts tie] $release_tie
row "    without hold, clock, tie and spare cells" [dict get $counts logic] $release_logic
row "taps and fill" [dict get $counts physical]
row "register files" [dict get $counts macro]
row "partitions" [dict get $counts partition]
set status 0
if {[dict get $counts macro] != $synthesized_macros || [dict get $counts partition] != $synthesized_blocks} {
  puts "FAIL cell_counts: $synthesized_macros register files and $synthesized_blocks partitions synthesized,\
    [dict get $counts macro] and [dict get $counts partition] placed"
  set status 1
}
if {!$estimated && $others > 1.01 * $release_placed} {
  puts "FAIL cell_counts: $others cells other than spares, more than 1% over release 1.2's $release_placed"
  set status 1
}
if {[dict get $counts spare] > 0.01 * $placed} {
  puts "FAIL cell_counts: [dict get $counts spare] spares and ties, over 1% of $placed cells"
  set status 1
}
if {[dict exists $caps $grade $level] && $placed > [dict get $caps $grade $level]} {
  puts "FAIL cell_counts: $placed cells, over the cap of [dict get $caps $grade $level]"
  set status 1
}
exit $status
