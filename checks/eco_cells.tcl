# Cells that an ECO added, removed, resized or moved, from the base and ECO
# layouts (DEF), against the limit a lane
#
#   tclsh checks/eco_cells.tcl BASE.def ECO.def LIMIT REPORT
#
# Fill and decap cells are left out, because the ECO takes them out and fills
# the rows again.

lassign $argv base_def eco_def limit report_file
if {$report_file eq {}} {
  puts stderr "usage: tclsh checks/eco_cells.tcl BASE.def ECO.def LIMIT REPORT"
  exit 2
}

# name -> {master x y orientation}
proc components {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set first [string first "\nCOMPONENTS " $text]
  set last [string first "\nEND COMPONENTS" $text]
  if {$first < 0 || $last < $first} {
    error "no COMPONENTS section in $file"
  }
  set cells {}
  foreach entry [lrange [split [string range $text $first $last] ";"] 0 end-1] {
    set entry [string map {\n " "} $entry]
    if {[string trim $entry] eq {}} continue
    if {[regexp {^\s*COMPONENTS\s+\d+\s*$} $entry]} continue
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $entry -> name master rest]} {
      error "component entry not understood in $file: $entry"
    }
    if {![regexp {\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> x y orientation]} {
      error "component $name has no place in $file"
    }
    dict set cells $name [list $master $x $y $orientation]
  }
  return $cells
}

proc fill {master} {
  return [regexp {^(FILLER|DECAP)} $master]
}

set base [components $base_def]
set eco [components $eco_def]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name cell} $eco {
  if {[fill [lindex $cell 0]]} continue
  if {![dict exists $base $name]} {
    lappend added $name
  }
}
dict for {name cell} $base {
  lassign $cell master x y orientation
  if {[fill $master]} continue
  if {![dict exists $eco $name]} {
    lappend removed $name
    continue
  }
  lassign [dict get $eco $name] eco_master eco_x eco_y eco_orientation
  if {$eco_master ne $master} {
    lappend resized $name
  }
  if {$eco_x != $x || $eco_y != $y || $eco_orientation ne $orientation} {
    lappend moved $name
  }
}
set changed [llength [lsort -unique [concat $added $removed $resized $moved]]]

set report [open $report_file w]
puts $report "# ECO cells: $base_def to $eco_def, fill and decap cells left out"
puts $report "added [llength $added]"
puts $report "removed [llength $removed]"
puts $report "resized [llength $resized]"
puts $report "moved [llength $moved]"
puts $report "changed $changed (at most $limit)"
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name [lsort $names] {
    puts $report "  $kind $name"
  }
}
close $report
puts "ECO cells: [llength $added] added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved; $changed changed against at most $limit"
if {$changed > $limit} {
  puts "ECO cells: FAIL, $changed changed cells exceed $limit"
  exit 1
}
puts "ECO cells: pass"
