# Shared start of the hand-off sessions: one level of one revision at one corner

source [file join [file dirname [info script]] setup.tcl]

# The revision names the folder of each partition's views
set block_views $::env(HANDOFF_BLOCK_VIEWS)
proc view_dir {block} {
  return [dict get $::block_views $block]
}

set corner $::env(HANDOFF_CORNER)
set role [dict get $corner_roles $corner]

proc load_level {} {
  read_libraries $::corner
  read_db $::build_dir/6_final.odb
  read_spef $::build_dir/6_final.spef
  set ::clock_tree_built 1
}

# Clock reference of the port budgets
# The constraints count port delays from the mean arrival at the level's own
# rising-edge registers (mean_clock_arrival and at_mean_arrival, which the
# constraints source). Partitions, register files and clock gates are no
# sinks there, so they are left out of the spread too.
proc clock_reference {clock} {
  set mean [mean_clock_arrival $clock]
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] < 0} {
    error "no clock tree reaches the registers of $clock"
  }
  set reference [lindex $words end]
  set early {}
  set late {}
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
    incr count
  }
  return [dict create clock $clock mean $mean pin [get_full_name $reference] \
    pin_early [get_property $reference arrival_min_rise] pin_late [get_property $reference arrival_max_rise] \
    registers $count first [tcl::mathfunc::min {*}$early] last [tcl::mathfunc::max {*}$late]]
}

proc format_reference {reference} {
  dict with reference {
    return [format "%-8s mean %7.1f ps over %4d registers (%.1f to %.1f ps); reference pin %s at %.1f early, %.1f late" \
      $clock $mean $registers $first $last $pin $pin_early $pin_late]
  }
}

# Worst setup and hold slack of the whole level, of its inputs and of its outputs
proc worst_slack {delay options} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$options] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_summary {} {
  set summary {}
  foreach {group options} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
    foreach delay {max min} {
      set slack [worst_slack $delay $options]
      dict set summary "$group $delay" [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
    }
  }
  return $summary
}

# The worst path from an input port into a register, or from a register to
# an output port
proc worst_path {port delay} {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 100 -endpoint_path_count 100]
    set other_end endpoint
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 100 -endpoint_path_count 100]
    set other_end startpoint
  }
  set worst {}
  foreach end $ends {
    if {[sta::Pin_is_top_level_port [get_property $end $other_end]]} continue
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "no path to a register from or to $port"
  }
  return $worst
}

proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach delay {max min} {
      dict set slacks "$port $delay" [format %.1f [get_property [worst_path $port $delay] slack]]
    }
  }
  return $slacks
}

# The worst setup and hold path from each startpoint to each output port, with
# its common-path credit and whether a path delay (the reset bounds) times it
proc output_paths {} {
  set paths {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      foreach delay {max min} {
        foreach end [find_timing_paths -from $start -to $port -path_delay $delay -group_path_count 1] {
          set key [list $name [get_full_name $start] $delay]
          set slack [get_property $end slack]
          if {[dict exists $paths $key] && [dict get $paths $key slack] <= $slack} continue
          dict set paths $key [dict create slack $slack credit [expr {abs([sta::time_sta_ui [path_crpr_credit $end]])}] \
            bound [$end is_path_delay] required [sta::time_sta_ui [path_required_time $end]]]
        }
      }
    }
  }
  return $paths
}

proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    foreach delay {max min} {
      set slack [worst_slack $delay [list -from $port]]
      if {$slack ne ""} {
        dict set slacks [list [get_full_name $port] $delay] $slack
      }
    }
  }
  return $slacks
}
