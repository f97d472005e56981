# Exclusive-compare ECO on the frozen lane's final database
#
# The base lane reads compare_exclusive from a tie cell, and the layout flow
# split that constant into a tie cell at each compare pin that reads it (or
# its complement). The ECO adds the LANE_CONTROL bit 1 register as the
# patched RTL synthesizes it, and moves every one of those pins onto the
# register's output of the same polarity. Macros, the clock tree and the
# power grid are left as they are: the register joins the clock leaf and the
# scan chain of its nearest flop.

source [file join [file dirname [info script]] .. flow setup.tcl]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir $eco_dir/reports

read_corner_libraries {SS FF}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
flow_exceptions
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells of a flat netlist: name -> {master {pin net ...}}
proc netlist_cells {file} {
  set cells {}
  set name {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> master instance]} {
      set name $instance
      dict set cells $name [list $master {}]
    } elseif {$name ne {} && [regexp {^\s+\.(\w+)\(([^()]*)\),?$} $line -> pin net]} {
      set pins [lindex [dict get $cells $name] 1]
      dict set pins $pin [string trim $net]
      dict set cells $name [list $master $pins]
    } elseif {[regexp {^\s+\);$} $line]} {
      set name {}
    }
  }
  close $channel
  return $cells
}

# Compare pins that read the constant in the base netlist
# From the tie's net through inverters and buffers, each pin with the
# polarity it reads: 1 for compare_exclusive, 0 for its complement.
set base_cells [netlist_cells $build_dir/1_synth.v]
set tie_net {}
dict for {name cell} $base_cells {
  if {$name eq "u_exclusive_tie.u_cell"} {
    set tie_net [dict get [lindex $cell 1] L]
  }
}
if {$tie_net eq {}} {
  error "no exclusive-compare tie in $build_dir/1_synth.v"
}
set loads {}
dict for {name cell} $base_cells {
  lassign $cell master pins
  dict for {pin net} $pins {
    if {$pin ni {Y Q QN L H CON SN}} {
      dict lappend loads $net [list $name $master $pin]
    }
  }
}
set compare_pins {}
set pending [list [list $tie_net 1]]
while {[llength $pending] > 0} {
  if {[llength $compare_pins] > 1000} {
    error "the constant reaches more than 1000 pins"
  }
  set pending [lassign $pending item]
  lassign $item net polarity
  foreach load [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}] {
    lassign $load name master pin
    if {$name eq "u_exclusive_tie.u_cell"} continue
    set pins [lindex [dict get $base_cells $name] 1]
    if {[string match INV* $master]} {
      lappend pending [list [dict get $pins Y] [expr {1 - $polarity}]]
    } elseif {[string match BUF* $master]} {
      lappend pending [list [dict get $pins Y] $polarity]
    } else {
      lappend compare_pins [list $name $pin $polarity]
    }
  }
}
puts "eco: [llength $compare_pins] compare pins read the constant"

# The register and its next-state cone, from the patched lane's synthesis
set eco_cells [netlist_cells $eco_dir/1_synth.v]
set register {}
dict for {name cell} $eco_cells {
  if {[string match {compare_exclusive$*} $name]} {
    set register $name
  }
}
if {$register eq {}} {
  error "no compare_exclusive register in $eco_dir/1_synth.v"
}
puts "eco: register $register"

# Where the new cells go: the register beside its ports on the east edge,
# and a buffer and an inverter for the compare pins at their middle
set x_sum 0
set y_sum 0
foreach item $compare_pins {
  lassign $item name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "compare cell $name is not in the final database"
  }
  lassign [$inst getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set far_x [expr {$x_sum / [llength $compare_pins]}]
set far_y [expr {$y_sum / [llength $compare_pins]}]
set port_box [[$block findBTerm cfg_control_rdata] getBBox]
set home_x [expr {[$port_box xMin] - 3 * $dbu}]
set home_y [$port_box yMin]

# Base cells whose place or wiring the ECO may change are counted later;
# everything that is there now stays where it is
remove_fillers
set base_insts [$block getInsts]
foreach inst $base_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {master name x y} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Nets of the register
set true_net [new_net compare_exclusive]
set complement_net [new_net compare_exclusive_n]
set next_net [new_net compare_exclusive_next]
set enable_n_net [new_net compare_exclusive_write_n]
set enable_net [new_net cfg_control_we_buffered]
set data_net [new_net cfg_control_wdata_buffered]

# Ports: each gets a buffer of its own, as in the base. The read-back port
# takes the register's output in place of the tie.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "port $name has no net"
  }
  return $net
}
# A hold cell follows each input buffer: with the outside's minimum delay of
# zero, the write enable missed hold at FF by 0.3 ps without one.
foreach {port net} [list cfg_control_we $enable_net cfg_control_wdata $data_net] {
  set buffered_net [new_net ${port}_input]
  set input_buffer [new_cell BUFx2_ASAP7_75t_R input_$port $home_x $home_y]
  connect $input_buffer A [port_net $port]
  connect $input_buffer Y $buffered_net
  set hold_cell [new_cell HB2xp67_ASAP7_75t_R hold_$port $home_x $home_y]
  connect $hold_cell A $buffered_net
  connect $hold_cell Y $net
}

# The reset as the base's synchronous resets read it, past the hold and
# input buffers that the port drives alone
set reset_net [port_net rst_n]
while {1} {
  set readers [lmap iterm [$reset_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $readers] != 1} break
  set reader [lindex $readers 0]
  if {![regexp {^(BUF|HB)} [[$reader getMaster] getName]]} break
  set reset_net [[$reader findITerm Y] getNet]
}
puts "eco: reset from net [$reset_net getName]"

# Register: the scan twin of the synthesized flop, as everywhere in the base.
# Its next state is (rst_n & we & wdata) | (rst_n & ~we & q), one AO33 as
# synthesis built it.
set flop [new_cell SDFHx1_ASAP7_75t_R $register $home_x $home_y]
connect $flop QN $complement_net
connect $flop D $next_net
set output_inverter [new_cell INVx3_ASAP7_75t_R compare_exclusive_driver $home_x $home_y]
connect $output_inverter A $complement_net
connect $output_inverter Y $true_net
set compare_net [new_net compare_exclusive_compare]
set compare_buffer [new_cell BUFx4_ASAP7_75t_R compare_exclusive_compare_driver $far_x $far_y]
connect $compare_buffer A $true_net
connect $compare_buffer Y $compare_net
set complement_drive_net [new_net compare_exclusive_n_compare]
set complement_inverter [new_cell INVx3_ASAP7_75t_R compare_exclusive_n_compare_driver $far_x $far_y]
connect $complement_inverter A $compare_net
connect $complement_inverter Y $complement_drive_net
set enable_inverter [new_cell INVx1_ASAP7_75t_R compare_exclusive_write_inverter $home_x $home_y]
connect $enable_inverter A $enable_net
connect $enable_inverter Y $enable_n_net
set next_gate [new_cell AO33x2_ASAP7_75t_R compare_exclusive_next_state $home_x $home_y]
connect $next_gate A1 $reset_net
connect $next_gate A2 $true_net
connect $next_gate A3 $enable_n_net
connect $next_gate B1 $reset_net
connect $next_gate B2 $data_net
connect $next_gate B3 $enable_net
connect $next_gate Y $next_net

# Clock leaf and scan chain of the nearest flop on an ungated leaf: the new
# register goes into the chain just ahead of it
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set nearest {}
foreach inst $base_insts {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set gap [expr {abs($x - $home_x) + abs($y - $home_y)}]
  if {$nearest ne {} && $gap >= $nearest_gap} continue
  if {![ungated [[$inst findITerm CLK] getNet]]} continue
  set nearest $inst
  set nearest_gap $gap
}
set clock_net [[$nearest findITerm CLK] getNet]
connect $flop CLK $clock_net
connect $flop SE [[$nearest findITerm SE] getNet]
set scan_net [[$nearest findITerm SI] getNet]
[$nearest findITerm SI] disconnect
connect $flop SI $scan_net
connect $nearest SI $complement_net
puts "eco: register on clock net [$clock_net getName], ahead of [$nearest getName] in its chain"

# The compare pins move from their ties to the register, and the read-back
# port from the tie to the register's output
set dropped {}
foreach item $compare_pins {
  lassign $item name pin polarity
  set iterm [[$block findInst $name] findITerm $pin]
  lappend dropped [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [expr {$polarity ? $compare_net : $complement_drive_net}]
}
set rdata_port [$block findBTerm cfg_control_rdata]
lappend dropped [[$rdata_port getNet] getName]
$rdata_port disconnect
$rdata_port connect $true_net

# Cells that drove only the constant, and now drive nothing, go, up the
# chain of inverters that the layout tied off
set removed {}
while {[llength $dropped] > 0} {
  set dropped [lassign [lsort -unique $dropped] net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers > 0 || [llength [$net getBTerms]] > 0} continue
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match INV* $master] && ![string match BUF* $master]} {
      error "[$driver getName] ($master) drove a constant pin and is not a tie, inverter or buffer"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dropped [[$iterm getNet] getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts "eco: removed [llength $removed] cells: [lsort $removed]"

# New cells to legal sites and their timing, the base staying locked
# Repair runs on the whole design, and on placement estimates it took the
# base's hold margin for misses and added 290 buffers. So the new cells
# are sized by hand and only legalized here.
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/reports/eco_route_drc.rpt -verbose 1

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Fill, checks and the final views, as the base's finish stage writes them
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $eco_dir/reports/6_final_drc.rpt
set violations [drt::detailed_route_num_drvs]
set wiring_faults [check_wiring]
set antenna_faults [check_antennas -report_file $eco_dir/reports/6_final_antennas.rpt]
puts "eco: $violations routing violations, $wiring_faults wiring faults, $antenna_faults antenna violations"

write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
write_sdc $eco_dir/6_final.sdc
write_gds -tech $::env(LAYOUT_TECH) -cells $::env(CELL_GDS) -allow_empty {^fakeregfile_.*} $eco_dir/6_final.gds

# The scan record with the register in its chain
set record [open $build_dir/6_final_scan_chains.txt]
set lines [split [string trimright [read $record]] \n]
close $record
set chain_file [open $eco_dir/6_final_scan_chains.txt w]
set shift 0
set chain_of_new {}
foreach line $lines {
  if {[string match #* $line]} {
    puts $chain_file $line
    continue
  }
  lassign $line chain position name
  if {$chain ne $chain_of_new} {
    set shift 0
  }
  if {$name eq [string map {\\ {}} [$nearest getName]]} {
    puts $chain_file "$chain $position $register"
    set chain_of_new $chain
    set shift 1
  }
  puts $chain_file "$chain [expr {$position + $shift}] $name"
}
close $chain_file
if {$chain_of_new eq {}} {
  error "[$nearest getName] is in no scan chain of $build_dir/6_final_scan_chains.txt"
}

if {$violations > 0 || $wiring_faults > 0 || $antenna_faults > 0} {
  error "the ECO layout has faults: see $eco_dir/reports/6_final_drc.rpt"
}
write_db $eco_dir/6_final.odb

extract_parasitics
write_spef $eco_dir/6_final.spef
extract_parasitics -for_timing
write_report $eco_dir/reports/6_final_timing.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
