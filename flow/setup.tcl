# Shared start of every layout stage

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source $::env(ROUTER_PROCS)
source [file join [file dirname [info script]] $level.cfg.tcl]
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}

# Views: the kit's cells and register files, and each partition's own
set corner_roles {SS slow TT typical FF fast}

proc view_dir {block} {
  return [file dirname $::build_dir]/$block/views
}

proc corner_libraries {corner} {
  set libs(SS) $::env(SLOW_LIBS)
  set libs(TT) $::env(TYPICAL_LIBS)
  set libs(FF) $::env(FAST_LIBS)

  # The register files have a typical view only, used at every corner
  set files [concat $libs($corner) $::env(MACRO_LIBS)]
  foreach block $::partition_levels {
    lappend files [view_dir $block]/${block}_[dict get $::corner_roles $corner].lib
  }
  return $files
}

proc read_libraries {corner} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

# Several corners in one session, for the repairs after the clock tree
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach block $::partition_levels {
    read_lef [view_dir $block]/$block.lef
  }
}

# Constraints and wire values
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(SETRC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Exceptions of the flow, where a level asks for them. Scan enable is left
# free, so that shift paths get hold repair too. Sign-off holds the free test
# ports by case analysis in every mode, so it never times their own paths.
# It times the resets' removal in the shift mode, where they are plain
# inputs, while the functional constraints leave out their hold. That comes
# back here against the reset's own clock only. The flow also counts each
# reset from the mean clock arrival, as the shift mode does, because removal
# counted from the clock's edge itself took 700 ps of hold buffers. The
# functional bound, which counts from the edge, is then met with the
# latency to spare.
proc flow_exceptions {} {
  foreach port $::free_test_ports {
    unset_case_analysis [get_ports $port]
  }
  if {[info exists ::time_free_test_ports] && !$::time_free_test_ports} {
    foreach port $::free_test_ports {
      set_false_path -from [get_ports $port]
    }
  }
  if {[info exists ::hold_reset_ports]} {
    foreach {port clock} $::hold_reset_ports {
      unset_input_delay -clock [get_clocks $clock] [get_ports $port]
      set reference [at_mean_arrival $clock]
      set_input_delay {*}$reference 0 [get_ports $port]
      set_multicycle_path -hold 0 -reset_path -from [get_ports $port]
      if {[info exists ::reset_bounds] && [dict exists $::reset_bounds $port]} {
        set latency 0.0
        if {[lsearch -exact $reference -reference_pin] >= 0} {
          set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
          set latency [get_property [lindex $loads 0] arrival_max_rise]
        }
        set_max_delay [expr {[dict get $::reset_bounds $port] + $latency}] -ignore_clock_latency -from [get_ports $port]
      }
      set others [lsearch -all -inline -not -exact [lmap other [all_clocks] {get_name $other}] $clock]
      set_false_path -hold -from [get_ports $port] -to [get_clocks $others]
    }
  }
  # Where a level asks for it, a reset's assertion is timed through its
  # synchronizer's asynchronous clear, as sign-off times it, for its bound only
  if {[info exists ::timed_reset_clears]} {
    set ::sta_preset_clear_arcs_enabled 1
    foreach {port pins} $::timed_reset_clears {
      set_false_path -hold -from [get_ports $port] -through [get_pins $pins]
    }
  }
  # Hold at these pins is repaired only on extracted wires, after detailed
  # routing, where a level finds the estimates too far off for them
  if {[info exists ::routed_hold_pins]} {
    set_false_path -hold -to [get_pins $::routed_hold_pins]
  }
}

proc load_checkpoint {name} {
  read_libraries SS
  read_db $::build_dir/$name.odb
  read_constraints
  set_routing_layers -signal M2-$::top_routing_layer -clock M4-$::top_routing_layer
  spare_padding
}

# Spares keep two free sites on each side through every legalization, so
# that a metal-only change can reach all their pins with the base's wires
# in place. Packed tight, a 1 GHz lane's compare group left 8 violations on
# the changed nets at its AO33.
proc spare_padding {} {
  set spares [get_cells -quiet spare_*]
  if {[llength $spares] > 0} {
    set_placement_padding -instances $spares -left 2 -right 2
  }
}

proc save_checkpoint {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Each line of commands runs in turn, its output copied to the file
proc write_report {file commands} {
  file mkdir [file dirname $file]
  close [open $file w]
  foreach command [split [string trim $commands] \n] {
    tee -file $file -append [string trim $command]
  }
}
