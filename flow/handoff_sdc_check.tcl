# A written level's constraints read back alone, against the slacks that the project's constraints gave

source [file join [file dirname [info script]] handoff_setup.tcl]
load_level

set sdc_file $::env(HANDOFF_SDC)
read_sdc $sdc_file
set ports $::env(HANDOFF_PORTS)
set summary [dict merge [slack_summary] [port_slacks $ports]]
set inputs [input_slacks]
set paths [output_paths]

set channel [open $::env(HANDOFF_SLACKS)]
set expected [read $channel]
close $channel

# Expected figures
# Every figure must read as under the project's constraints, less the credit
# that the written file leaves out of each output path (none on inputs and
# paths from ports), within 0.15 ps, which covers the rounding of the
# figures to 0.1 ps on both sides. No slack may be negative.
set tolerance 0.15
set wanted {}
set worst {}
set left_out 0.0
dict for {key figures} $expected {
  if {[lindex $key 0] ne "path"} continue
  lassign $key - port start delay
  lassign $figures slack loss
  set alone [expr {$slack - $loss}]
  dict set wanted $key $alone
  set left_out [expr {max($left_out, $loss)}]
  foreach group [list "outputs $delay" "$port $delay"] {
    if {$group eq "$port $delay" && [llength [get_ports -quiet $start]] > 0} continue
    if {![dict exists $worst $group] || $alone < [dict get $worst $group]} {
      dict set worst $group $alone
    }
  }
}

set misses {}
set table {}
dict for {key slack} $summary {
  lassign $key group delay
  set project [dict get $expected $key]
  if {$slack eq "-" || $project eq "-"} {
    if {$slack ne $project} {
      lappend misses "$key $slack ps, not $project ps"
    }
    lappend table [format "%-22s %9s %9s" $key $project $slack]
    continue
  }
  set target $project
  if {[dict exists $worst $key]} {
    set target [dict get $worst $key]
  } elseif {$group eq "all" && [dict exists $worst "outputs $delay"]} {
    set target [expr {min($project, [dict get $worst "outputs $delay"])}]
  }
  if {abs($slack - $target) > $tolerance || $slack < 0} {
    lappend misses "$key $slack ps against [format %.1f $target] ps"
  }
  lappend table [format "%-22s %9s %9s %6.1f" $key $project $slack [expr {$project - $slack}]]
}

# Every input port and every output path
set deviation(input) 0.0
set deviation(output) 0.0
set figures {}
dict for {key slack} $inputs {
  dict set figures [list input {*}$key] $slack
}
dict for {key path} $paths {
  dict set figures [list path {*}$key] [dict get $path slack]
}
dict for {name slack} $figures {
  set kind [expr {[lindex $name 0] eq "input" ? "input" : "output"}]
  if {$kind eq "input" && [dict exists $expected $name]} {
    set target [dict get $expected $name]
  } elseif {$kind eq "output" && [dict exists $wanted $name]} {
    set target [dict get $wanted $name]
    dict unset wanted $name
  } else {
    lappend misses "[lrange $name 1 end] has no figure under the constraints"
    continue
  }
  set difference [expr {abs($slack - $target)}]
  set deviation($kind) [expr {max($deviation($kind), $difference)}]
  if {$difference > $tolerance || $slack < 0} {
    lappend misses "[lrange $name 1 end] [format %.1f $slack] ps against [format %.1f $target] ps"
  }
}
dict for {name target} $wanted {
  lappend misses "[lrange $name 1 end] is not timed by the written file"
}
set input_count [llength [lsearch -all -index 0 -exact [dict keys $expected] input]]
if {[dict size $inputs] != $input_count} {
  lappend misses "[dict size $inputs] input figures, not $input_count"
}

if {[llength $misses] > 0} {
  set shown [lrange $misses 0 19]
  error "$sdc_file times $level otherwise than its constraints, [llength $misses] misses: [join $shown {; }]"
}

set channel [open $::env(HANDOFF_CHECKED) w]
puts $channel "$level $::env(HANDOFF_MODE) $corner ($role): worst slack (ps) under the constraints and under the written file, and the loss"
puts $channel [join $table \n]
puts $channel [format "inputs compared %d %.1f" [dict size $inputs] $deviation(input)]
puts $channel [format "paths compared %d %.1f %.1f" [dict size $paths] $deviation(output) $left_out]
close $channel
