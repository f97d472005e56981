# Shared start of every layout stage

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] $level.cfg.tcl]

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

proc load_checkpoint {name} {
  read_libraries SS
  read_db $::build_dir/$name.odb
  read_constraints
  set_routing_layers -signal M2-$::top_routing_layer -clock M4-$::top_routing_layer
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
