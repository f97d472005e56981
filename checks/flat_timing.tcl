# Flat timing of the engine at one corner in one mode: every level's final netlist and parasitics

set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set name ${mode}_$corner

# A file that is not there, or empty, stops the run
proc needed {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing file: $file"
  }
  return $file
}

# Inputs: FLAT_NETLISTS and FLAT_SPEFS pair each level with its file
set libraries [lmap file $::env(FLAT_LIBS) {needed $file}]
set netlists [dict map {level file} $::env(FLAT_NETLISTS) {needed $file}]
set spefs [dict map {level file} $::env(FLAT_SPEFS) {needed $file}]
set sdc [needed $::env(FLAT_SDC)]

foreach library $libraries {
  read_liberty $library
}
dict for {level netlist} $netlists {
  read_verilog $netlist
}
# OpenROAD keeps the partitions' hierarchy, which read_spef -path needs, only
# when asked to; OpenSTA always does
if {[info commands ::ord::get_db] ne {}} {
  link_design -hier $top
} else {
  link_design $top
}

# Parasitics: the top's own, then each partition's at every instance of it
read_spef [dict get $spefs $top]
set placements {}
dict for {level spef} $spefs {
  if {$level eq $top} continue
  set instances [get_cells -quiet -filter "ref_name == $level" *]
  if {[llength $instances] == 0} {
    error "no instance of $level in $top"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
    dict set placements [get_full_name $instance] $level
  }
}

# Constraints as the layout was built to them, with the tree in place
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A reset asserts through its synchronizer's asynchronous clear, an arc that
# the timer leaves out unless asked, and the one-cycle bound on the reset
# would otherwise see only the synchronizer's bypass gate
set sta_preset_clear_arcs_enabled 1

# Mean clock arrival (midway between early and late) at the rising-edge
# registers of a clock, and the register pin nearest to it. With top_only,
# registers inside the partitions are left out.
proc clock_reference {clock top_only} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {$top_only && [string first / [get_full_name [get_cells -of_objects $pin]]] >= 0} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
  }
  if {[dict size $arrivals] == 0} {
    error "no register on clock [get_name $clock]"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest {}
  dict for {pin arrival} $arrivals {
    if {$nearest eq {} || abs($arrival - $mean) < $gap} {
      set nearest $pin
      set gap [expr {abs($arrival - $mean)}]
    }
  }
  return [list $mean $nearest [dict size $arrivals]]
}

# Port budgets count from the mean clock arrival at the registers. At the
# top's sign-off these are the top's own registers, because the partitions'
# registers sit behind their timing views. Flat, the partitions' registers
# would move that mean later (51 ps at SS) and every port path with it. So
# each port delay is moved onto the top's own reference, and the flat slacks
# differ from the top's only by what the views leave out.
set references {}
set reference_notes {}
foreach clock [all_clocks] {
  lassign [clock_reference $clock 1] mean pin count
  lassign [clock_reference $clock 0] flat_mean
  dict set references [get_name $clock] $pin
  lappend reference_notes [format "%s at %s: mean of %d top registers %.1f ps, of all registers %.1f ps" \
    [get_name $clock] $pin $count $mean $flat_mean]
}
write_sdc $report_dir/${name}_read.sdc
set sdc_file [open $report_dir/${name}_read.sdc]
set moved_delays {}
set moved_ports {}
foreach line [split [read $sdc_file] \n] {
  if {![string match "set_*put_delay *" $line] || [string first -reference_pin $line] < 0} continue
  if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*(-reference_pin \[get_pins \{[^\}]+\}\]) \[get_ports \{([^\}]+)\}\]$} \
        $line -> direction clock reference port]} {
    error "port delay not understood: $line"
  }
  set new_reference "-reference_pin \[get_pins {[dict get $references $clock]}\]"
  lappend moved_delays [string map [list $reference $new_reference] $line]
  dict lappend moved_ports [list $direction $clock] $port
}
close $sdc_file
if {[llength $moved_delays] == 0} {
  error "no port delay with a reference pin in $sdc"
}
dict for {key ports} $moved_ports {
  lassign $key direction clock
  unset_${direction}_delay -clock [get_clocks $clock] [get_ports [lsort -unique $ports]]
}
foreach line $moved_delays {
  eval $line
}

# Every loaded net must carry parasitics. The report also lists drivers of
# nets that nothing reads, such as unused register-file outputs and adder
# carries, which need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "the parasitic annotation report was not understood:\n$annotation"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq {} || [string match Found* $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "unannotated driver $pin_name not found in the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  } else {
    lappend unannotated $pin_name
  }
}
if {[llength $unannotated] + $unloaded != $listed} {
  error "the parasitic annotation report lists $listed drivers, of which [expr {[llength $unannotated] + $unloaded}] were read"
}

# Worst slack of the paths that a group's options select, or {} without any
proc worst_slack {delay options} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$options] {
    set slack [get_property $path_end slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Groups: the whole engine; for each placement the paths inside it, into it
# and out of it; and the paths from each placement straight into a placement
# of another partition
set groups [list engine {}]
dict for {placement level} $placements {
  set cells [get_cells $placement/*]
  lappend groups "$placement inside" [list -from $cells -to $cells]
  lappend groups "$placement in" [list -through [get_pins -filter "direction == input" $placement/*]]
  lappend groups "$placement out" [list -through [get_pins -filter "direction == output" $placement/*]]
}
dict for {from from_level} $placements {
  dict for {to to_level} $placements {
    if {$from_level ne $to_level} {
      lappend groups "$from to $to" [list -from [get_cells $from/*] -to [get_cells $to/*]]
    }
  }
}

# Classes of paths, each as NAME:FROM:TO, where FROM and TO are cell patterns,
# port/PATTERN for ports or master/PATTERN for the cells of a master, and an
# empty one is any, and commas join patterns; the rows show where a shorter period would bite
proc class_objects {patterns} {
  set objects {}
  foreach pattern [split $patterns ,] {
    if {[string match port/* $pattern]} {
      set matched [get_ports -quiet [string range $pattern 5 end]]
    } elseif {[string match master/* $pattern]} {
      set matched [get_cells -quiet -hierarchical -filter "ref_name =~ [string range $pattern 7 end]" *]
    } else {
      set matched [get_cells -quiet $pattern]
    }
    if {[llength $matched] == 0} {
      error "path class: nothing matches $pattern"
    }
    lappend objects {*}$matched
  }
  return $objects
}
if {[info exists ::env(FLAT_CLASSES)]} {
  foreach class $::env(FLAT_CLASSES) {
    lassign [split $class :] class_name from to
    set options {}
    if {$from ne {}} {
      lappend options -from [class_objects $from]
    }
    if {$to ne {}} {
      lappend options -to [class_objects $to]
    }
    lappend groups "class $class_name" $options
  }
}

# Minimum-delay budgets at partition inputs: the earliest change at the pins,
# counted from the mean clock arrival at the registers of the partition's own
# placement, against the budget that the partition's constraints assume
proc placement_reference {clock placement} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match $placement/* [get_full_name $pin]]} {
      lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register of $clock in $placement"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set budget_lines {}
set budget_failures {}
foreach budget $::env(FLAT_BUDGETS) {
  lassign [split $budget :] level patterns minimum
  set earliest {}
  dict for {placement placement_level} $placements {
    if {$placement_level ne $level} continue
    set reference [placement_reference [get_clocks clk] $placement]
    foreach pattern [split $patterns ,] {
      set pins [get_pins -quiet $placement/$pattern]
      if {[llength $pins] == 0} {
        error "budget $budget: no pin $placement/$pattern"
      }
      foreach pin $pins {
        foreach property {arrival_min_rise arrival_min_fall} {
          set arrival [get_property $pin $property]
          if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "budget $budget: no minimum arrival at [get_full_name $pin]"
          }
          if {$earliest eq {} || $arrival - $reference < [lindex $earliest 0]} {
            set earliest [list [expr {$arrival - $reference}] [get_full_name $pin]]
          }
        }
      }
    }
  }
  if {$earliest eq {}} {
    error "budget $budget: no placement of $level"
  }
  lassign $earliest change pin
  set margin [expr {$change - $minimum}]
  lappend budget_lines [format "budget %-30s minimum %5.1f, earliest %6.1f at %s, margin %6.1f" \
    "$level $patterns" $minimum $change $pin $margin]
  if {$margin < 0} {
    lappend budget_failures "budget $level $patterns missed by [format %.1f [expr {-$margin}]] ps"
  }
}

set summary [open $report_dir/$name.txt w]
puts $summary "# flat timing, mode $mode, corner $corner: worst slack in ps (- where no path)"
foreach note $reference_notes {
  puts $summary "# port reference, $note"
}
puts $summary [format "%-24s %10s %10s" group setup hold]
set failures $budget_failures
foreach {group options} $groups {
  set slacks {}
  foreach delay {max min} {
    set slack [worst_slack $delay $options]
    if {$slack ne {} && $slack < 0} {
      lappend failures "$group [dict get {max setup min hold} $delay] [format %.1f $slack] ps"
    }
    lappend slacks [expr {$slack eq {} ? "-" : [format %.1f $slack]}]
  }
  puts $summary [format "%-24s %10s %10s" $group {*}$slacks]
}
foreach line $budget_lines {
  puts $summary $line
}
puts $summary "drivers of loaded nets without parasitics: [llength $unannotated], with them in part: $partial"
puts $summary "drivers of unloaded nets without parasitics: $unloaded"
foreach pin_name $unannotated {
  puts $summary "  unannotated: $pin_name"
}
close $summary

# The worst paths, for reading
foreach {delay check} {max setup min hold} {
  with_output_to_variable paths [list report_checks -path_delay $delay -group_path_count 3 \
    -fields {slew cap fanout} -format full_clock_expanded]
  set file [open $report_dir/${name}_$check.rpt w]
  puts $file $paths
  close $file
}

if {[llength $unannotated] > 0 || $partial > 0} {
  lappend failures "[llength $unannotated] loaded nets without parasitics and $partial with them only in part"
}
if {[llength $failures] > 0} {
  error "flat timing $name fails: [join $failures {; }]"
}
puts "flat timing $name: no negative slack, every driver annotated"
