# The engine's model alone in a harness, timed with the engine's standalone constraints, against the
# slacks that the top itself gave under its own constraints

source [file join [file dirname [info script]] handoff_setup.tcl]
read_libraries $corner
read_liberty $::env(HANDOFF_LIB)

# Harness: the engine's ports, each wired straight to its pin on one instance of the model
set channel [open $::env(HANDOFF_NETLIST)]
set netlist [read $channel]
close $channel
set header [string range $netlist [string first "module $level " $netlist] [string first "endmodule" $netlist]]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?\w+\s*;} $header]
set names [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
if {[llength $names] == 0} {
  error "no port declarations of $level in $::env(HANDOFF_NETLIST)"
}
set harness $::env(HANDOFF_HARNESS)
set channel [open $harness w]
puts $channel "module ${level}_harness ([join $names {, }]);"
foreach declaration $declarations {
  puts $channel "  [string trim $declaration]"
}
puts $channel "  $level u_$level ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $harness
link_design ${level}_harness

# The constraints name the engine as their design
rename current_design current_design_of_constraints
proc current_design {args} {}
read_sdc $::env(HANDOFF_SDC)
rename current_design {}
rename current_design_of_constraints current_design

set ports $::env(HANDOFF_PORTS)
set slacks [port_slacks $ports]
set channel [open $::env(HANDOFF_SLACKS)]
set expected [read $channel]
close $channel

# Inputs must match the top's slacks to within the model's table steps.
# Outputs may read worse, by what the model's arcs add and by any credit that
# the written file leaves out, never by more than the reference pin's spread.
set spread [dict get $expected spread]
set misses {}
set table {}
dict for {key slack} $slacks {
  lassign $key port
  set wanted [dict get $expected $key]
  set loss [expr {$wanted - $slack}]
  set limit [expr {[get_property [get_ports $port] direction] eq "input" ? 1.0 : $spread + 1.0}]
  if {$loss < -1.0 || $loss > $limit} {
    lappend misses "$key $slack ps against $wanted ps"
  }
  lappend table [format "%-22s %9s %9s %6.1f" $key $wanted $slack $loss]
}
if {[llength $misses] > 0} {
  error "the model of $level at $corner times its ports otherwise than the top: [join $misses {; }]"
}

set channel [open $::env(HANDOFF_CHECKED) w]
puts $channel "$level model $corner ($role): worst port slack (ps), the top under its constraints and the model under the written file, and the loss"
puts $channel [join $table \n]
close $channel
