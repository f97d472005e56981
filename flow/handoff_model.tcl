# The engine's timing model at one corner, with its port figures, and the chip's abstract

source [file join [file dirname [info script]] handoff_setup.tcl]
load_level

# Constraints as for the partitions' views: no driving cells, which the model
# would count into every arc, and the test ports free
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_of_constraints set_driving_cell
set_propagated_clock [all_clocks]
foreach port $free_test_ports {
  unset_case_analysis [get_ports $port]
}

# A reset asserts through its synchronizer's asynchronous clear, an arc that
# the timer leaves out unless asked. Without it the model's arcs from rst_n
# would see only the synchronizer's bypass gate.
set sta_preset_clear_arcs_enabled 1

set library_file $::env(HANDOFF_LIB)
write_timing_model -library_name ${level}_$role $library_file

# Chip abstract: pins as placed, supply pins, every layer in use blocked
if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# Port figures
# Each figure is read twice: from the model just written, at zero slew on the
# clock and data pins and at the port's load, and from the top's own paths in
# this session, which has the same zero slews. Both count from the edge at
# the clk pin.
proc first_number {text} {
  regexp {(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)} $text -> number
  return $number
}

# Text of the first group NAME(ARGUMENT) { ... } at or after start
proc liberty_group {text name argument {start 0}} {
  set head [string first "$name\($argument\) \{" $text $start]
  if {$head < 0} {
    return {}
  }
  set depth 0
  for {set at [string first "\{" $text $head]} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} break }
    }
  }
  return [string range $text $head $at]
}

proc liberty_attribute {text name} {
  if {[regexp "\\m$name\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $text -> value]} {
    return [string trim $value]
  }
  return {}
}

proc liberty_list {text name} {
  if {![regexp "\\m$name\\(\"(\[^\"\]*)\"" $text -> values]} {
    return {}
  }
  return [split $values ,]
}

# Timing groups of a pin: {related type early tables} for each, tables as {name text}
proc pin_timings {library pin} {
  set group [liberty_group $library pin "\"$pin\""]
  if {$group eq ""} {
    error "no pin $pin in the model"
  }
  set timings {}
  set start 0
  while {[set timing [liberty_group $group timing "" $start]] ne ""} {
    set start [expr {[string first $timing $group $start] + [string length $timing]}]
    set tables {}
    foreach name {rise_constraint fall_constraint cell_rise cell_fall} {
      if {[regexp "$name\\((\\w+)\\)" $timing -> template]} {
        lappend tables $name [liberty_group $timing $name $template]
      }
    }
    lappend timings [list [liberty_attribute $timing related_pin] [liberty_attribute $timing timing_type] \
      [expr {[string first sdf_cond $timing] >= 0}] $tables]
  }
  return $timings
}

# A check's value at the first index of both axes (zero slew in these models)
proc check_value {tables} {
  set values {}
  foreach {name table} $tables {
    regexp {values\(([^)]*)\)} $table -> numbers
    lappend values [first_number $numbers]
  }
  return [tcl::mathfunc::max {*}$values]
}

# A delay table along its load axis, at the first clock slew, at one load
proc delay_at_load {library table load} {
  regexp {^\w+\((\w+)\)} $table -> template_name
  set template [liberty_group $library lu_table_template $template_name]
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} [lindex [regexp -inline {values\(([^)]*)\)} $table] 1]] {
    lappend rows [split [string trim $row \"] ,]
  }
  if {[liberty_attribute $template variable_1] eq "total_output_net_capacitance"} {
    set loads [liberty_list $template index_1]
    set delays [lmap row $rows {lindex $row 0}]
    if {[llength $rows] == 1} {
      set delays [lindex $rows 0]
    }
  } elseif {[liberty_attribute $template variable_2] eq "total_output_net_capacitance"} {
    set loads [liberty_list $template index_2]
    set delays [lindex $rows 0]
  } else {
    error "table $template_name has no load axis"
  }
  set last [expr {[llength $loads] - 2}]
  for {set index 0} {$index < $last && [lindex $loads $index+1] < $load} {incr index} {}
  lassign [lrange $loads $index $index+1] load_low load_high
  lassign [lrange $delays $index $index+1] delay_low delay_high
  return [expr {$delay_low + ($delay_high - $delay_low) * ($load - $load_low) / ($load_high - $load_low)}]
}

proc port_load {port} {
  with_output_to_variable report {report_net [get_full_name [get_nets -of_objects [get_ports $port]]]}
  regexp {Pin capacitance:\s*([-0-9.]+)} $report -> load
  return $load
}

proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

# The top's figure of a port: the setup or hold that an input needs against
# the clk pin, or an output's clock-to-output delay, with the clock
proc top_figure {port delay} {
  set end [worst_path $port $delay]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set points [get_property $end points]
    set port_delay [expr {[path_arrival_time $end] - [get_property [lindex $points 0] arrival]}]
    set margin [picoseconds [sta::PathEnd_margin $end]]
    set latency [picoseconds [sta::PathEnd_target_clk_delay $end]]
    set figure [expr {$delay eq "max" ? $port_delay + $margin - $latency : $latency + $margin - $port_delay}]
    return [list [get_name [get_property $end endpoint_clock]] $figure]
  }
  return [list [get_name [get_property $end startpoint_clock]] [path_arrival_time $end]]
}

set library [read [set channel [open $library_file]]]
close $channel

# The model's checks carry the constraints' derates, but its delay arcs carry
# none: the chip's own derate scales them, as it does the top's cells. So the
# clock-to-output figures are read from the top both as constrained and
# without the derates.
set references [lmap clock [all_clocks] {clock_reference [get_name $clock]}]
set top_figures {}
foreach port $::env(HANDOFF_PORTS) {
  foreach delay {max min} {
    dict set top_figures $port $delay [top_figure $port $delay]
  }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set underated_figures {}
foreach port $::env(HANDOFF_PORTS) {
  foreach delay {max min} {
    dict set underated_figures $port $delay [top_figure $port $delay]
  }
}

set figures {}
foreach port $::env(HANDOFF_PORTS) {
  set direction [get_property [get_ports $port] direction]
  set timings [pin_timings $library $port]
  foreach delay {max min} {
    lassign [dict get $top_figures $port $delay] clock constrained
    set model {}
    if {$direction eq "input"} {
      set figure [dict get {max setup min hold} $delay]
      set top $constrained
      foreach timing $timings {
        lassign $timing related type early tables
        if {$related eq $clock && $type eq "${figure}_rising"} {
          set model [check_value $tables]
        }
      }
    } else {
      set figure [dict get {max "clock to output, late" min "clock to output, early"} $delay]
      set top [lindex [dict get $underated_figures $port $delay] 1]
      set load [port_load $port]
      set values {}
      foreach timing $timings {
        lassign $timing related type early tables
        if {$related eq $clock && $type eq "rising_edge" && $early == ($delay eq "min")} {
          foreach {name table} $tables {
            lappend values [delay_at_load $library $table $load]
          }
        }
      }
      if {[llength $values] > 0} {
        set model [tcl::mathfunc::$delay {*}$values]
      }
    }
    if {$model eq ""} {
      error "the model has no $figure arc of $port against $clock"
    }
    lappend figures [format "%-18s %-9s %-22s %8.1f %8.1f %6.1f %8.1f" \
      $port $clock $figure $model $top [expr {$model - $top}] $constrained]
  }
}

set channel [open $::env(HANDOFF_FIGURES) w]
puts $channel "corner $corner ($role), no driving cells, zero slew at the clk pin and at the ports"
foreach reference $references {
  puts $channel "  [format_reference $reference]"
}
foreach clock [all_clocks] {
  set tree {}
  foreach timing [pin_timings $library [get_full_name [get_property $clock sources]]] {
    lassign $timing related type early tables
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      regexp {values\(([^)]*)\)} [dict get $tables cell_rise] -> numbers
      dict set tree $type [first_number $numbers]
    }
  }
  puts $channel [format "  %-8s model clock tree path %.1f to %.1f ps, rising edge, no derate, partitions' registers included" \
    [get_name $clock] [dict get $tree min_clock_tree_path] [dict get $tree max_clock_tree_path]]
}
puts $channel "  Setup and hold carry the constraints' derates in both columns; clock to output carries them in"
puts $channel "  neither, and the last column gives it as the top's constraints time it."
puts $channel [format "  %-18s %-9s %-22s %8s %8s %6s %8s" port clock figure model top diff derated]
foreach line $figures {
  puts $channel "  $line"
}
close $channel
