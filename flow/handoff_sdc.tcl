# A level's constraints of one mode at one corner, written to stand alone

source [file join [file dirname [info script]] handoff_setup.tcl]
load_level

set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)
set slacks_file $::env(HANDOFF_SLACKS)

read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
set summary [dict merge [slack_summary] [port_slacks $::env(HANDOFF_PORTS)]]
set references [lmap clock [all_clocks] {clock_reference [get_name $clock]}]

# Port delays as numbers
# write_sdc names the register pin that each port delay counts from. That
# pin's arrival at this corner goes into the number instead: an input's
# latest data comes after the pin's late arrival and its earliest after the
# early one, and an output's setup is checked against the early arrival and
# its hold against the late one.
set generated $sdc_file.generated
write_sdc -digits 4 $generated
set channel [open $generated]
set lines [split [read $channel] \n]
close $channel
file delete $generated

set pins {}
set written {}
foreach line $lines {
  if {[string first -reference_pin $line] < 0} {
    lappend written $line
    continue
  }
  if {![regexp {^set_(input|output)_delay (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$} \
        $line -> direction delay options pin ports]} {
    error "port delay not understood: $line"
  }
  set latest [regexp {(^| )-max( |$)} $options]
  if {$latest == [regexp {(^| )-min( |$)} $options]} {
    error "port delay with neither or both of -max and -min: $line"
  }
  if {![dict exists $pins $pin]} {
    set object [get_pins $pin]
    dict set pins $pin [list [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
  }
  lassign [dict get $pins $pin] early late
  if {$direction eq "input"} {
    set delay [expr {$delay + ($latest ? $late : $early)}]
  } else {
    set delay [expr {$delay - ($latest ? $early : $late)}]
  }
  lappend written [format "set_%s_delay %.4f %s %s" $direction $delay $options $ports]
}

set spread [tcl::mathfunc::max {*}[lmap {pin times} $pins {expr {[lindex $times 1] - [lindex $times 0]}}]]

set header [list "$level constraints, mode $mode, corner $corner ($role)" \
  "Port delays count from the mean clock arrival at the level's own registers. Here each is a plain" \
  "number for this corner alone: the budget moved by the arrival of the register pin nearest that mean." \
  "Output delays lose the common-path credit that the reference pin gives, so outputs may read worse" \
  "here than in the constraints, by at most that pin's spread from early to late ([format %.1f $spread] ps)."]
foreach reference $references {
  lappend header "  [format_reference $reference]"
}
set text "[join [lmap line $header {string cat "# " $line}] \n]\n[join $written \n]"

# Nothing that points at this machine
foreach place {/opt/ /work/ /var/ /tmp/ /home/ /root/ /usr/} {
  if {[string first $place $text] >= 0} {
    error "the written constraints name a path under $place"
  }
}
set channel [open $sdc_file w]
puts $channel $text
close $channel

set channel [open $slacks_file w]
dict for {key slack} $summary {
  puts $channel [list $key $slack]
}
puts $channel [list spread [format %.1f $spread]]
close $channel

