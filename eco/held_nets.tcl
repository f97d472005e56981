# Nets and sections of a metal-only ECO's DEF that must match the base byte for byte
#
#   tclsh eco/held_nets.tcl BASE.def ECO.def CHANGED_NETS REPORT
#
# Every net outside the list of changed nets, and every section but NETS
# (cells, pins, power grid, rows and tracks), must be as in the base.

source [file join [file dirname [info script]] def_nets.tcl]

lassign $argv base_def eco_def changed_file report_file
if {$report_file eq {}} {
  puts stderr "usage: tclsh eco/held_nets.tcl BASE.def ECO.def CHANGED_NETS REPORT"
  exit 2
}

set channel [open $changed_file]
set changed [split [string trim [read $channel]] \n]
close $channel
lassign [def_nets $base_def] base_head base_names base_statements base_tail
lassign [def_nets $eco_def] eco_head eco_names eco_statements eco_tail

set faults {}

# Everything outside NETS, by section
proc sections {text} {
  set sections {}
  set name HEADER
  foreach line [split $text \n] {
    if {[regexp {^([A-Z]+)( \d+ ;|$)} $line -> keyword] && $keyword ni {END}} {
      set name $keyword
    }
    dict append sections $name $line\n
  }
  return $sections
}
foreach part {head tail} {
  set base [sections [set base_$part]]
  set eco [sections [set eco_$part]]
  foreach name [lsort -unique [concat [dict keys $base] [dict keys $eco]]] {
    if {![dict exists $base $name] || ![dict exists $eco $name]} {
      lappend faults "section $name is in one DEF only"
    } elseif {[dict get $base $name] ne [dict get $eco $name]} {
      lappend faults "section $name differs"
    }
  }
}

# Nets
set held 0
set rewired 0
foreach name $base_names {
  if {![dict exists $eco_statements $name]} {
    lappend faults "net $name is not in $eco_def"
    continue
  }
  set same [expr {[dict get $base_statements $name] eq [dict get $eco_statements $name]}]
  if {$name in $changed} {
    if {!$same} {
      incr rewired
    }
  } elseif {$same} {
    incr held
  } else {
    lappend faults "net $name differs"
  }
}
foreach name $eco_names {
  if {![dict exists $base_statements $name] && $name ni $changed} {
    lappend faults "net $name is new and not in $changed_file"
  }
}

set report [open $report_file w]
puts $report "# Held nets: $base_def to $eco_def, [llength $changed] changed nets from $changed_file"
puts $report "nets held $held of [llength $base_names]"
puts $report "changed nets rewired $rewired"
puts $report "faults [llength $faults]"
foreach fault [lrange $faults 0 99] {
  puts $report "  $fault"
}
close $report

if {[llength $faults] > 0} {
  puts stderr "held nets: [llength $faults] faults, see $report_file"
  exit 1
}
