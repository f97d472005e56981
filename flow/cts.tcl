# Clock tree, then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] setup.tcl]
read_corner_libraries {SS FF}
read_db $build_dir/5_detail.odb
read_constraints
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Instance pins by name (INSTANCE/PIN), places and buffer outputs
proc pin_iterm {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc buffer_output {buffer} {
  return [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# Arrival of a clock's rising edge at a pin, midway between early and late
proc clock_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2}]
}

flow_exceptions

# Nets that run only between partition pins cross the channels straight,
# where a level asks for it
set block [ord::get_db_block]
if {[info exists direct_block_nets] && $direct_block_nets} {
  set direct 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set blocks_only 1
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set blocks_only 0
        break
      }
    }
    if {$blocks_only} {
      $net setDoNotTouch 1
      incr direct
    }
  }
  puts "cts: $direct nets between partition pins"
}

# Each port that switches gets a buffer of its own
buffer_ports
detailed_placement

# Partition clock pins that the level drives apart leave the clock net
# while the tree is built
if {[info exists block_clock_direct]} {
  foreach pin [concat $block_clock_direct $block_clock_spine] {
    set iterm [pin_iterm $pin]
    set block_clock_net [$iterm getNet]
    $iterm disconnect
  }
}

# Clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer $clock_wire_layer

# Tree
# The register files stay sinks of the one tree, which balances them with the
# registers. Hung on the finished tree instead, their buffers loaded its
# ungated branches and put those registers up to 85 ps late.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew

global_connect
detailed_placement

# Partition clocks
# A clock input buffer beside the port feeds the tree's root and the
# partitions, so that the port's own net stays short. The pins of
# block_clock_direct hang on one buffer beside it. Those of block_clock_spine are
# driven by one buffer at their centroid, fed by a buffer at the corner of
# the L from the port; both nets keep to the upper layers.
if {[info exists block_clock_direct]} {
  set port_location [pin_location [lindex [$block_clock_net getBTerms] 0]]
  set input_buffer [insert_buffer -buffer_cell $block_clock_input_buffer \
    -net [get_nets [$block_clock_net getName]] -location $port_location \
    -buffer_name clkbuf_input -net_name clk_input]
  set source_net [buffer_output $input_buffer]
  set tree_roots {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_roots [pin_name $iterm]
    }
  }
  foreach pin [concat $block_clock_direct $block_clock_spine] {
    [pin_iterm $pin] connect $source_net
  }
  insert_buffer -buffer_cell $block_clock_buffer -load_pins [get_pins $block_clock_direct] \
    -location $port_location -buffer_name clkbuf_direct -net_name clk_direct

  set xs {}
  set ys {}
  foreach pin $block_clock_spine {
    lassign [pin_location [pin_iterm $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set bend [list [lindex $centroid 0] [lindex $port_location 1]]
  foreach location [list $bend $centroid] {
    set buffer [insert_buffer -buffer_cell $block_clock_buffer -load_pins [get_pins $block_clock_spine] \
      -location $location -buffer_name clkbuf_spine -net_name clk_spine]
    set_net_routing -layers $block_clock_spine_layers [get_nets [[buffer_output $buffer] getName]]
  }
  detailed_placement

  # The registers' mean clock arrival must follow the leading partition pin
  # by the level's lead at each corner. Delay buffers go in ahead of the
  # tree's root until it does.
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  lassign $block_clock_lead lead_clock lead_pin leads
  set root_location [pin_location [pin_iterm [lindex $tree_roots 0]]]
  for {set delays 0} {1} {incr delays} {
    estimate_parasitics -placement
    set short 0
    dict for {corner lead} $leads {
      set registers [mean_clock_arrival $lead_clock $corner]
      set pin [clock_arrival $lead_clock $lead_pin $corner]
      puts [format "cts: %s, %d delay buffers: registers at %.1f ps, %s at %.1f ps, lead %.1f ps of %s" \
        $corner $delays $registers $lead_pin $pin [expr {$registers - $pin}] $lead]
      if {$registers - $pin < $lead} {
        set short 1
      }
    }
    if {!$short} break
    if {$delays >= $block_clock_delay_limit} {
      error "after $delays delay buffers the registers still follow $lead_pin too closely"
    }
    insert_buffer -buffer_cell $block_clock_delay_buffer -load_pins [get_pins $tree_roots] \
      -location $root_location -buffer_name clkbuf_delay -net_name clk_delay
  }
  detailed_placement
}

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
flow_exceptions

estimate_parasitics -placement
write_report $build_dir/reports/5_cts_tree.txt {
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Repairs at both corners
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $early_hold_margin -setup_margin 0
detailed_placement
check_placement

save_checkpoint 5_cts

estimate_parasitics -placement
write_report $build_dir/reports/5_cts_timing.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
