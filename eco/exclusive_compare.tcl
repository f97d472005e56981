# Exclusive-compare ECO on the lane's final database, in metal only
#
# The base lane reads compare_exclusive from a tie cell, and the layout split
# that constant into a tie cell at each compare pin that reads it (or its
# complement). The base also holds the compare's own spare group: the
# register, its write logic and input buffers beside the control port, and
# the drivers of the compare pins at their middle. The ECO connects those
# spares as the patched RTL synthesizes the register, and moves every compare
# pin onto the register's output of the same polarity. No cell is added,
# removed, resized or moved. The ties and inverters that fed the compare pins
# stay in place with open outputs. This script writes the patched database
# and the list of changed nets, whose wires it removes; the nets are routed
# afterwards with every other wire held.

source [file join [file dirname [info script]] .. flow setup.tcl]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir $eco_dir/reports

read_libraries SS
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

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

# Spares of a group by kind, each taken once
set taken {}
proc spare {group master} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_${group}_* $name] || [[$inst getMaster] getName] ne $master} continue
    if {[dict exists $::taken $name]} continue
    dict set ::taken $name 1
    $inst setDoNotTouch 0
    return $inst
  }
  error "no spare $master left in group $group"
}

# Connections, with every net that gains or loses a pin kept as changed
set changed {}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::changed $name 1
  return $net
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::changed [$net getName] 1
}
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "port $name has no net"
  }
  return $net
}

# Write enable and data: each port through a buffer and a hold cell, as in
# the base's other control inputs
set enable_net [new_net cfg_control_we_buffered]
set data_net [new_net cfg_control_wdata_buffered]
foreach {port net} [list cfg_control_we $enable_net cfg_control_wdata $data_net] {
  set buffered_net [new_net ${port}_input]
  set input_buffer [spare compare_port BUFx2_ASAP7_75t_R]
  connect $input_buffer A [port_net $port]
  connect $input_buffer Y $buffered_net
  set hold_cell [spare compare_port HB2xp67_ASAP7_75t_R]
  connect $hold_cell A $buffered_net
  connect $hold_cell Y $net
}

# Register: the group's spare flop, already on an ungated clock leaf and in
# a scan chain, whose link from QN stays and also feeds the output inverter.
# Its next state is (rst_n & we & wdata) | (rst_n & ~we & q), one AO33.
set flop [spare compare_port SDFHx1_ASAP7_75t_R]
set complement_net [[$flop findITerm QN] getNet]
if {$complement_net eq "NULL"} {
  error "spare flop [$flop getName] is in no scan chain"
}
set next_net [new_net compare_exclusive_next]
connect $flop D $next_net

# The read-back port's net becomes the register's output, so that the port
# keeps its net's name. The tie that drove it keeps a net of its own, open,
# since a cell with no net at all reads as removed in a netlist.
set true_net [port_net cfg_control_rdata]
foreach iterm [$true_net getITerms] {
  if {[$iterm isOutputSignal]} {
    connect [$iterm getInst] [[$iterm getMTerm] getName] [new_net compare_exclusive_tie]
  }
}
set output_inverter [spare compare_port INVx3_ASAP7_75t_R]
connect $output_inverter A $complement_net
connect $output_inverter Y $true_net
set enable_n_net [new_net compare_exclusive_write_n]
set enable_inverter [spare compare_port INVx1_ASAP7_75t_R]
connect $enable_inverter A $enable_net
connect $enable_inverter Y $enable_n_net

# The reset from the leaf of its buffer tree nearest the register, so that
# only that net gains pins
set next_gate [spare compare_port AO33x2_ASAP7_75t_R]
lassign [$next_gate getLocation] gate_x gate_y
set reset_net {}
set nets [list [port_net rst_n]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set reader [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$reader getMaster] getName]]} {
      lappend nets [[$reader findITerm Y] getNet]
      continue
    }
    lassign [$reader getLocation] x y
    set gap [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$reset_net eq {} || $gap < $reset_gap} {
      set reset_net $net
      set reset_gap $gap
    }
  }
}
puts "eco: reset from net [$reset_net getName]"
foreach {pin net} [list A1 $reset_net A2 $true_net A3 $enable_n_net B1 $reset_net B2 $data_net B3 $enable_net Y $next_net] {
  connect $next_gate $pin $net
}

# Compare pins: a buffer and an inverter at their middle drive the two
# polarities
set compare_net [new_net compare_exclusive_compare]
set compare_buffer [spare compare_pins BUFx4_ASAP7_75t_R]
connect $compare_buffer A $true_net
connect $compare_buffer Y $compare_net
set complement_drive_net [new_net compare_exclusive_n_compare]
set complement_inverter [spare compare_pins INVx3_ASAP7_75t_R]
connect $complement_inverter A $compare_net
connect $complement_inverter Y $complement_drive_net
foreach item $compare_pins {
  lassign $item name pin polarity
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "compare cell $name is not in the final database"
  }
  connect $inst $pin [expr {$polarity ? $compare_net : $complement_drive_net}]
}

# Spares keep their protection, and the changed nets lose their wires
foreach name [dict keys $taken] {
  [$block findInst $name] setDoNotTouch 1
}
set routed 0
set changed_file [open $eco_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts $changed_file $name
  if {$pins > 1} {
    incr routed
  }
}
close $changed_file
puts "eco: [dict size $taken] spares connected, [dict size $changed] nets changed, $routed of them to route"

write_def $eco_dir/patched.def
