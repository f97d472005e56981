# A written level's constraints read back alone, against the slacks that the project's constraints gave

source [file join [file dirname [info script]] handoff_setup.tcl]
load_level

set sdc_file $::env(HANDOFF_SDC)
read_sdc $sdc_file
set ports $::env(HANDOFF_PORTS)
set summary [dict merge [slack_summary] [port_slacks $ports]]

set channel [open $::env(HANDOFF_SLACKS)]
set expected [read $channel]
close $channel

# Inputs must match. Outputs lose the common-path credit between their
# register and the reference pin, so they may read worse, by at most that
# pin's spread from early to late.
set spread [dict get $expected spread]
set misses {}
set table {}
dict for {key slack} $summary {
  lassign $key group
  set wanted [dict get $expected $key]
  if {$slack eq "-" || $wanted eq "-"} {
    if {$slack ne $wanted} {
      lappend misses "$key $slack ps, not $wanted ps"
    }
    lappend table [format "%-22s %9s %9s" $key $wanted $slack]
    continue
  }
  set strict [expr {$group eq "inputs" || ($group in $ports && [get_property [get_ports $group] direction] eq "input")}]
  set loss [expr {$wanted - $slack}]
  if {$loss < -0.1 || $loss > ($strict ? 0.1 : $spread + 0.1)} {
    lappend misses "$key $slack ps against $wanted ps"
  }
  lappend table [format "%-22s %9s %9s %6.1f" $key $wanted $slack $loss]
}
if {[llength $misses] > 0} {
  error "$sdc_file times $level otherwise than its constraints: [join $misses {; }]"
}

set channel [open $::env(HANDOFF_CHECKED) w]
puts $channel "$level $::env(HANDOFF_MODE) $corner ($role): worst slack (ps) under the constraints and under the written file, and the loss"
puts $channel [join $table \n]
close $channel
