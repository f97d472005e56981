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
# its hold against the late one. Timing against the pin also gives a path
# from a register to an output the common-path credit between the register
# and the pin, so the output's number takes that credit as well. Where the
# registers of one output differ in credit, the smallest is taken, so that
# no path reads better than under the constraints.
set paths [output_paths]
set credits {}
set from_ports {}
dict for {key path} $paths {
  lassign $key port start delay
  if {[llength [get_ports -quiet $start]] > 0} {
    dict lappend from_ports [list $port $delay] $start
    continue
  }
  set credit [dict get $path credit]
  if {![dict exists $credits $port $delay] || $credit < [dict get $credits $port $delay]} {
    dict set credits $port $delay $credit
  }
}

set generated $sdc_file.generated
write_sdc -digits 4 $generated
set channel [open $generated]
set text [read $channel]
close $channel
file delete $generated
regsub -all {\\\n\s*} $text " " text

set pins {}
set written {}
set numbers {}
foreach line [split $text \n] {
  if {[string first -reference_pin $line] < 0} {
    lappend written $line
    continue
  }
  if {![regexp {^set_(input|output)_delay (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
        $line -> direction delay options pin port]} {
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
  set side [expr {$latest ? "max" : "min"}]
  if {$direction eq "input"} {
    set number [expr {$delay + ($latest ? $late : $early)}]
  } else {
    set credit [expr {[dict exists $credits $port $side] ? [dict get $credits $port $side] : 0.0}]
    set number [expr {$latest ? $delay - $early - $credit : $delay - $late + $credit}]
    dict set numbers $port $side $number
  }
  lappend written [format "set_%s_delay %.4f %s \[get_ports {%s}\]" $direction $number $options $port]
}

# Paths from input ports to output ports
# These get no credit, and a reset bound with -ignore_clock_latency subtracts
# the output delay without the reference pin's arrival, so the numbers would
# move them. Each is restated as a path delay that ends where the path's
# required time was, the bounds with their own options and the others
# without the clock's latency.
set restated {}
dict for {key starts} $from_ports {
  lassign $key port delay
  foreach start $starts {
    set path [dict get $paths [list $port $start $delay]]
    if {![dict exists $numbers $port $delay]} {
      error "$start reaches $port, which has no $delay delay from a reference pin"
    }
    set value [format %.4f [expr {[dict get $path required] + [dict get $numbers $port $delay]}]]
    dict lappend restated [list $start $delay [dict get $path bound] $value] $port
  }
}
dict for {key ports} $restated {
  lassign $key start delay bound value
  set command set_${delay}_delay
  set options "-ignore_clock_latency "
  if {$bound} {
    set original {}
    foreach line $written {
      if {[regexp {^(set_(max|min)_delay) (.*)-from \[get_ports \{([^\}]+)\}\] -?[0-9.]+$} $line -> command side options from] \
            && $side eq $delay && $from eq $start} {
        lappend original [list $command $options]
      }
    }
    if {[llength $original] != 1} {
      error "$start reaches output ports under a path delay, but the constraints hold [llength $original] $delay delays from it alone"
    }
    lassign [lindex $original 0] command options
  }
  set targets [lmap port [lsort $ports] {string cat "\[get_ports {" $port "}\]"}]
  lappend written [format "%s %s-from \[get_ports {%s}\] -to \[list %s\] %s" $command $options $start [join $targets " "] $value]
}

set spread [tcl::mathfunc::max {*}[lmap {pin times} $pins {expr {[lindex $times 1] - [lindex $times 0]}}]]
set credit_values [concat {*}[lmap {port sides} $credits {dict values $sides}]]
set largest_credit [expr {[llength $credit_values] ? [tcl::mathfunc::max {*}$credit_values] : 0.0}]

set header [list "$level constraints, mode $mode, corner $corner ($role)" \
  "Port delays count from the mean clock arrival at the level's own registers. The project's constraints" \
  "take it from the register clock pin nearest that mean. Here each delay is a plain number for this" \
  "corner, the budget moved by that pin's arrival, and an output's also by the common-path credit that its" \
  "registers get against the pin (up to [format %.1f $largest_credit] ps here, the smallest where the registers of one port differ)." \
  "Paths from input ports to output ports are restated as path delays, so that each keeps its required time."]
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

# Figures for the check: the worst slacks, every input port's, and every
# output path's with the credit that its number leaves out
set channel [open $slacks_file w]
dict for {key slack} $summary {
  puts $channel [list $key $slack]
}
dict for {key slack} [input_slacks] {
  puts $channel [list [list input {*}$key] [format %.1f $slack]]
}
dict for {key path} $paths {
  lassign $key port start delay
  set loss 0.0
  if {[llength [get_ports -quiet $start]] == 0 && [dict exists $credits $port $delay]} {
    set loss [expr {[dict get $path credit] - [dict get $credits $port $delay]}]
  }
  puts $channel [list [list path {*}$key] [list [format %.2f [dict get $path slack]] [format %.2f $loss]]]
}
puts $channel [list spread [format %.1f $spread]]
close $channel

