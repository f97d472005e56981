# laypnr's own commands, options and messages, called by the layout scripts through these procs

# Placement
proc place_globally {routability density seed} {
  if {$routability} {
    set routability_option -routability_driven
  } else {
    set routability_option -skip_routability
  }
  global_placement -timing_driven $routability_option -density $density -random_seed $seed
}

proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Capacitance of signal wire per metre at the current scene, as the repairs estimate it
proc signal_wire_capacitance {} {
  return [rsz::wire_signal_capacitance [sta::cmd_scene]]
}

# Clock tree
proc build_clock_tree {root_buffer buffers max_skew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew
}

# Routing
# Ends an incremental global route and returns its overflow in tracks, which laypnr gives only in a
# message of its log, 0 when there is none
proc end_incremental_route {congestion_report} {
  tee -variable messages [list global_route -end_incremental -congestion_report_file $congestion_report]
  set overflow 0
  regexp {exceed the adjusted capacity by ([0-9]+) tracks} $messages -> overflow
  return $overflow
}

# Without hold padding, ends that meet the hold margin are left as they are
proc repair_routed_design {setup_margin hold_margin repair_args design_args route_args {hold_padding 1}} {
  set hold_args {}
  if {!$hold_padding} {
    set hold_args [list -hold_args {-hold_missed_only}]
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -repair_args $repair_args -design_args $design_args -route_args $route_args {*}$hold_args
}

# Checks of the finished routes, which change no wire
proc check_routes {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

proc wiring_faults {} {
  return [check_wiring]
}

# Extraction
proc load_extraction_rules {file} {
  set_extraction_rules_file $file
}

proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# GDS
proc write_layout_gds {tech cells empty_cells file} {
  write_gds -tech $tech -cells $cells -allow_empty $empty_cells $file
}

# Each shape of a wire in turn in the dbShape object shape, with body run in the caller
proc foreach_wire_shape {wire shape body} {
  variable wire_shape_iterator
  if {![info exists wire_shape_iterator]} {
    set wire_shape_iterator [odb::dbWireShapeItr]
  }
  $wire_shape_iterator begin $wire
  while {[$wire_shape_iterator next $shape]} {
    uplevel 1 $body
  }
}

# Timing paths
proc path_crpr_credit {path_end} {
  return [$path_end check_crpr]
}

proc path_required_time {path_end} {
  return [$path_end required]
}

proc path_arrival_time {path_end} {
  return [get_property $path_end arrival]
}
