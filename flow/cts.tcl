# Clock tree, then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] setup.tcl]
read_corner_libraries {SS FF}
read_db $build_dir/5_detail.odb
read_constraints
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
spare_padding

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

# Early and late arrival of a clock's rising edge at a pin, and their middle
proc clock_edges {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at $pin"
  }
  return [list $early $late]
}

proc clock_arrival {clock pin corner} {
  lassign [clock_edges $clock $pin $corner] early late
  return [expr {($early + $late) / 2}]
}

# Scan chains
# Buffers, inverters and tie cells
proc single_input {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs <= 1 && $outputs == 1}]
}

# Scan inputs and ports behind a net, through buffers: {input ITERM} and
# {port NAME}
proc scan_sinks {net} {
  set sinks [lmap bterm [$net getBTerms] {list port [$bterm getName]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks [list input $iterm]
    } elseif {[single_input $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

# Buffers and tie cells left driving nothing are removed, back to the source
proc remove_unloaded {net} {
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq {} || ![single_input $driver]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Clock path of a flop, root first, as the output pins of the tree's cells
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} break
    set path [linsert $path 0 [pin_name $driver]]
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
      }
    }
  }
  return $path
}

# How much later the capture flop's clock can come than the launch flop's
# in a hold check at the fast corner: late against early, less the
# pessimism of their common path
proc clock_lateness {launch capture} {
  global clock_early clock_late clock_pins pessimism
  set common 0
  foreach launch_pin $clock_pins($launch) capture_pin $clock_pins($capture) {
    if {$launch_pin ne $capture_pin} break
    set common $pessimism($launch_pin)
  }
  return [expr {$clock_late($capture) - $clock_early($launch) - $common}]
}

# Cost of a link: its wire (um), and the weight for each ps of lateness
# beyond the tolerance
proc link_cost {launch capture} {
  global launch_x launch_y capture_x capture_y scan_clock_tolerance scan_clock_weight
  set wire [expr {abs($launch_x($launch) - $capture_x($capture)) + abs($launch_y($launch) - $capture_y($capture))}]
  set excess [expr {[clock_lateness $launch $capture] - $scan_clock_tolerance}]
  return [expr {$excess > 0 ? $wire + $scan_clock_weight * $excess : $wire}]
}

# Wire and links late beyond the tolerance of a chain
proc chain_summary {flops} {
  global launch_x launch_y capture_x capture_y scan_clock_tolerance
  set wire 0
  set late 0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    set wire [expr {$wire + abs($launch_x($launch) - $capture_x($capture)) + abs($launch_y($launch) - $capture_y($capture))}]
    if {[clock_lateness $launch $capture] > $scan_clock_tolerance} {
      incr late
    }
  }
  return [list [expr {$wire / 1000}] $late]
}

# Flops in the bins of a grid around one, ring by ring, until there are at
# least count of them
set scan_grid 3.0

proc bin_of {flop} {
  global launch_x launch_y scan_grid
  return [expr {int(floor($launch_x($flop) / $scan_grid))}],[expr {int(floor($launch_y($flop) / $scan_grid))}]
}

proc nearby {bins_name flop count rings} {
  upvar $bins_name bins
  lassign [split [bin_of $flop] ,] column row
  set found {}
  for {set ring 0} {[llength $found] < $count && $ring <= $rings} {incr ring} {
    set cells {}
    if {$ring == 0} {
      lappend cells $column,$row
    }
    for {set i [expr {-$ring}]} {$ring > 0 && $i <= $ring} {incr i} {
      lappend cells [expr {$column + $i}],[expr {$row - $ring}] [expr {$column + $i}],[expr {$row + $ring}]
      if {abs($i) < $ring} {
        lappend cells [expr {$column - $ring}],[expr {$row + $i}] [expr {$column + $ring}],[expr {$row + $i}]
      }
    }
    foreach cell $cells {
      if {[info exists bins($cell)]} {
        lappend found {*}$bins($cell)
      }
    }
  }
  return [lsearch -all -inline -not -exact $found $flop]
}

proc grid_rings {flops} {
  global launch_x launch_y scan_grid
  set xs [lmap flop $flops {set launch_x($flop)}]
  set ys [lmap flop $flops {set launch_y($flop)}]
  return [expr {int(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $scan_grid) + 1}]
}

# Cheapest insertion: each flop in turn, in the given order, goes into the
# chain where it adds least cost, beside one of the nearest flops already
# in. The last flop goes in first and stays the tail.
proc insertion_order {flops} {
  global scan_insert_candidates
  set rings [grid_rings $flops]
  set tail [lindex $flops end]
  set head $tail
  set next($tail) {}
  set previous($tail) {}
  set incoming($tail) 0
  lappend bins([bin_of $tail]) $tail

  foreach flop [lrange $flops 0 end-1] {
    set best_cost Inf
    foreach target [nearby bins $flop $scan_insert_candidates $rings] {
      set before $previous($target)
      if {$before eq {}} {
        set cost [link_cost $flop $target]
      } else {
        set cost [expr {[link_cost $before $flop] + [link_cost $flop $target] - $incoming($target)}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $before $target]
      }
      if {$target ne $tail} {
        set after $next($target)
        set cost [expr {[link_cost $target $flop] + [link_cost $flop $after] - $incoming($after)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $target $after]
        }
      }
    }

    lassign $best before after
    set previous($flop) $before
    set next($flop) $after
    set previous($after) $flop
    set incoming($after) [link_cost $flop $after]
    if {$before eq {}} {
      set head $flop
      set incoming($flop) 0
    } else {
      set next($before) $flop
      set incoming($flop) [link_cost $before $flop]
    }
    lappend bins([bin_of $flop]) $flop
  }

  set order {}
  for {set flop $head} {$flop ne {}} {set flop $next($flop)} {
    lappend order $flop
  }
  return $order
}

# Runs of one to three flops move to a cheaper place beside one of the
# nearest flops, pass after pass. The tail stays.
proc improve_order {order} {
  global scan_move_candidates scan_move_passes
  set rings [grid_rings $order]
  set tail [lindex $order end]
  set head [lindex $order 0]
  set previous($head) {}
  set next($tail) {}
  foreach flop [lrange $order 0 end-1] after [lrange $order 1 end] {
    set next($flop) $after
    set previous($after) $flop
  }
  foreach flop $order {
    lappend bins([bin_of $flop]) $flop
  }
  foreach flop $order {
    set near($flop) [nearby bins $flop $scan_move_candidates $rings]
  }

  for {set pass 0} {$pass < $scan_move_passes} {incr pass} {
    set moves 0
    foreach first $order {
      set last $first
      set run [list $first]
      for {set length 1} {$length <= 3 && $last ne $tail} {incr length} {
        if {$length > 1} {
          set last $next($last)
          if {$last eq $tail} break
          lappend run $last
        }

        # Gain of taking the run out
        set before $previous($first)
        set after $next($last)
        if {$before eq {}} {
          set gain [link_cost $last $after]
        } else {
          set gain [expr {[link_cost $before $first] + [link_cost $last $after] - [link_cost $before $after]}]
        }

        # Cost of putting it back between two neighbors
        set best_gain 1e-6
        set best {}
        foreach target $near($first) {
          foreach {left right} [list $previous($target) $target $target $next($target)] {
            if {$right eq {} || $left in $run || $right in $run || $left eq $before} continue
            if {$left eq {}} {
              set cost [link_cost $last $right]
            } else {
              set cost [expr {[link_cost $left $first] + [link_cost $last $right] - [link_cost $left $right]}]
            }
            if {$gain - $cost > $best_gain} {
              set best_gain [expr {$gain - $cost}]
              set best [list $left $right]
            }
          }
        }
        if {$best eq {}} continue

        lassign $best left right
        set previous($after) $before
        if {$before eq {}} {
          set head $after
        } else {
          set next($before) $after
        }
        set previous($first) $left
        if {$left eq {}} {
          set head $first
        } else {
          set next($left) $first
        }
        set next($last) $right
        set previous($right) $last
        incr moves
        break
      }
    }

    set order {}
    for {set flop $head} {$flop ne {}} {set flop $next($flop)} {
      lappend order $flop
    }
    if {$moves == 0} break
  }
  return $order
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
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew

global_connect
detailed_placement

# Register-file clocks
# The register files hold their inputs 50 ps after the clock, and the write
# data comes from registers on gated branches that the tree makes early. So
# where a level asks for it, each register file's clock pins on one net move
# to a buffer of their own, hung that many buffers nearer the root.
if {[info exists macro_clock_lead]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins_by_net {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in $macro_clock_pins} {
        dict lappend pins_by_net [[$iterm getNet] getName] $iterm
      }
    }
    dict for {name iterms} $pins_by_net {
      set net [[lindex $iterms 0] getNet]
      for {set level 0} {$level < $macro_clock_lead} {incr level} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
      }
      lassign [pin_location [lindex $iterms 0]] x y
      set buffer [insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [get_pins [lmap iterm $iterms {pin_name $iterm}]] -location [list $x $y] \
        -buffer_name clkbuf_macro -net_name clk_macro]
      set input [[$block findInst [get_full_name $buffer]] findITerm A]
      $input disconnect
      $input connect $net
      incr moved
    }
  }
  puts "cts: $moved register-file clock nets hung $macro_clock_lead buffers nearer the root"
  detailed_placement
}

# Registers clocked ahead of their leaf
# Where a level names registers here, their clock pins move to a buffer of
# their own, hung that many buffers nearer the root, as for the register
# files above.
if {[info exists register_clock_lead]} {
  lassign $register_clock_lead lead_patterns lead_levels lead_buffer
  set block [ord::get_db_block]
  set pins_by_net {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $lead_patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend pins_by_net [[$iterm getNet] getName] $iterm
  }
  if {![dict size $pins_by_net]} {
    error "register_clock_lead: no register matches $lead_patterns"
  }
  dict for {name iterms} $pins_by_net {
    set net [[lindex $iterms 0] getNet]
    for {set level 0} {$level < $lead_levels} {incr level} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    lassign [pin_location [lindex $iterms 0]] x y
    set buffer [insert_buffer -buffer_cell $lead_buffer \
      -load_pins [get_pins [lmap iterm $iterms {pin_name $iterm}]] -location [list $x $y] \
      -buffer_name clkbuf_lead -net_name clk_lead]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    $input disconnect
    $input connect $net
    puts "cts: [llength $iterms] clock pins of [$net getName]'s leaf hung $level buffers nearer the root"
  }
  detailed_placement
}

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
    route_nets_on_layers $block_clock_spine_layers [get_nets [[buffer_output $buffer] getName]]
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

# Scan chains in clock order
# The chains were stitched by location before the tree, so their links often
# join flops on distant branches of it, and hold repair gave those links delay
# cells. Each chain keeps its flops, head and tail and is ordered again on the
# clock arrivals that hold repair sees.
estimate_parasitics -placement
set chain_file [open $build_dir/5_cts_scan_chains.txt w]
puts $chain_file "# chain position instance; each flop's QN drives the next scan input, so the data inverts at every flop"
foreach chain $scan_chains {
  lassign $chain index clock after

  # Chain as stitched, from its head to the scan output port
  if {$after eq {}} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
  } else {
    set net [[pin_iterm $after] getNet]
  }
  set flops {}
  array unset stitched
  while {1} {
    set inputs {}
    set tail 0
    foreach sink [scan_sinks $net] {
      lassign $sink kind object
      if {$kind eq "input"} {
        lappend inputs $object
      } elseif {$object eq "scan_out\[$index\]"} {
        set tail 1
      }
    }
    if {$tail} break
    if {[llength $inputs] != 1} {
      error "scan chain $index: [llength $inputs] scan inputs behind net [$net getName]"
    }
    set flop [[lindex $inputs 0] getInst]
    if {[info exists stitched($flop)]} {
      error "scan chain $index loops at [$flop getName]"
    }
    set stitched($flop) 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }

  # Places of the scan pins, clock arrivals at the fast corner, and the
  # pessimism that each tree cell's output takes back from paths that part
  # behind it
  foreach flop $flops {
    lassign [pin_location [$flop findITerm QN]] launch_x($flop) launch_y($flop)
    lassign [pin_location [$flop findITerm SI]] capture_x($flop) capture_y($flop)
    lassign [clock_edges $clock [get_pins [pin_name [$flop findITerm CLK]]] FF] clock_early($flop) clock_late($flop)
    set clock_pins($flop) [clock_path $flop]
    foreach pin $clock_pins($flop) {
      if {![info exists pessimism($pin)]} {
        lassign [clock_edges $clock [get_pins $pin] FF] early late
        set pessimism($pin) [expr {$late - $early}]
      }
    }
  }

  # New order, then the links
  set order [improve_order [insertion_order $flops]]
  lassign [chain_summary $flops] old_wire old_late
  lassign [chain_summary $order] new_wire new_late
  set source [[[lindex $flops 0] findITerm SI] getNet]
  set old_nets {}
  foreach flop $flops {
    lappend old_nets [[[$flop findITerm SI] getNet] getName]
    [$flop findITerm SI] disconnect
  }
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    puts $chain_file "$index $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded $net
    }
  }
  puts [format "cts: scan chain %d on %s, %d flops: wire %.2f mm before, %.2f mm after; %d links late by more than %.1f ps before, %d after" \
    $index $clock [llength $flops] $old_wire $new_wire $old_late $scan_clock_tolerance $new_late]
}
close $chain_file

estimate_parasitics -placement
write_report $build_dir/reports/5_cts_tree.txt {
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Spare flops are kept from here on, as the gates and ties have been since
# they were placed
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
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
