# ECO cell count and wiring against the base, from the two final DEFs
#
#   tclsh checks/eco_cells.tcl BASE.def ECO.def LIMIT REPORT [count|wiring]

lassign $argv base_def eco_def limit report_file mode
if {$mode eq {}} {
  set mode count
}
if {$report_file eq {} || $mode ni {count wiring} || ![string is integer -strict $limit]} {
  puts stderr "usage: tclsh checks/eco_cells.tcl BASE.def ECO.def LIMIT REPORT \[count|wiring\]"
  exit 2
}

set point {\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)}
set rectangle {RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)}
set via {[A-Za-z_]\w*(?: (?:N|S|E|W|FN|FS|FE|FW))?}
set segment "\\S+(?: \\d+)?(?: TAPER| TAPERRULE \\S+)?(?: \\+ SHAPE \\w+)?(?: \\+ STYLE \\d+)?(?: \\+ MASK \\d+)?\
 ${point}(?: (?:${point}|${rectangle}|VIRTUAL ${point}|MASK \\d+|${via}))*"
set wiring_pattern "^(?:ROUTED|FIXED|COVER) ${segment}(?: (?:NEW|\\+ ROUTED|\\+ FIXED|\\+ COVER) ${segment})*\$"
set segment_pattern "^${segment}\$"
set routing_pattern { \+ (?:ROUTED|FIXED|COVER) }
set net_pattern {^- (\S+)((?: \( \S+ \S+(?: \+ SYNTHESIZED)? \))*)((?: \+ (?:USE|SOURCE|NONDEFAULTRULE|WEIGHT) \S+)*)$}
set component_pattern {^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)(?: \+ WEIGHT \d+)?$}

# Wiring of a net as a sorted list of segments, each with its routing type.
# One match over the whole wiring is far faster in Tcl than one a segment.
proc wiring {file name text} {
  if {$text eq {}} {
    return {}
  }
  if {![regexp $::wiring_pattern $text]} {
    foreach item [split [regsub -all { (NEW|\+ ROUTED|\+ FIXED|\+ COVER) } $text \x01] \x01] {
      if {![regexp $::segment_pattern [regsub {^(ROUTED|FIXED|COVER) } $item {}]]} {
        error "wiring of net $name not understood in $file: $item"
      }
    }
    error "wiring of net $name not understood in $file"
  }
  set segments {}
  foreach block [split [regsub -all { \+ (ROUTED|FIXED|COVER) } $text "\x02\\1 "] \x02] {
    set body [lassign [split $block] type]
    foreach item [split [string map {" NEW " \x01} [join $body]] \x01] {
      lappend segments "$type $item"
    }
  }
  return [lsort $segments]
}

# One DEF: components, nets and special nets, every statement understood
# components: name -> {master x y orientation}
# nets and supplies: name -> {use connections wiring}
proc read_def {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set channel [open $file]
  set section {}
  set statement {}
  set declared {}
  set components {}
  set nets {}
  set supplies {}
  set ended 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$section eq {}} {
      if {[regexp {^(COMPONENTS|NETS|SPECIALNETS) (\d+) ;$} $line -> section count]} {
        dict set declared $section $count
      } elseif {$line eq "END DESIGN"} {
        set ended 1
      }
      continue
    }
    if {$line eq "END $section"} {
      if {$statement ne {}} {
        error "unterminated statement in $section of $file: [string range $statement 0 200]"
      }
      set section {}
      continue
    }
    append statement " " $line
    if {![string match "*;" $line]} continue
    set statement [regsub -all {\s+} [string trim [string range $statement 0 end-1]] " "]
    switch $section {
      COMPONENTS {
        if {![regexp $::component_pattern $statement -> name master x y orientation]} {
          error "component not understood in $file: [string range $statement 0 200]"
        }
        dict set components $name [list $master $x $y $orientation]
      }
      NETS - SPECIALNETS {
        set routing {}
        if {[regexp -indices $::routing_pattern $statement place]} {
          set routing [string range $statement [expr {[lindex $place 0] + 3}] end]
          set statement [string range $statement 0 [expr {[lindex $place 0] - 1}]]
        }
        if {![regexp $::net_pattern $statement -> name connections options]} {
          error "net not understood in $section of $file: [string range $statement 0 200]"
        }
        set use SIGNAL
        regexp {\+ USE (\S+)} $options -> use
        set pins [lsort [regexp -all -inline {\S+ \S+(?= (?:\+ SYNTHESIZED )?\))} $connections]]
        set entry [list $use $pins [wiring $file $name $routing]]
        if {$section eq "NETS"} {
          dict set nets $name $entry
        } else {
          dict set supplies $name $entry
        }
      }
    }
    set statement {}
  }
  close $channel

  if {$section ne {} || !$ended} {
    error "$file ends before END DESIGN"
  }
  foreach {section table} [list COMPONENTS $components NETS $nets SPECIALNETS $supplies] {
    if {![dict exists $declared $section]} {
      error "no $section section in $file"
    }
    if {[dict size $table] != [dict get $declared $section]} {
      error "$section of $file holds [dict size $table] entries, not the [dict get $declared $section] declared"
    }
  }
  return [list $components $nets $supplies]
}

proc fill {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $master]
}

proc verdict {text} {
  global report_lines
  lappend report_lines $text
  puts $text
}

set report_lines {}
set status [catch {
  set started [clock milliseconds]
  lassign [read_def $base_def] base_cells base_nets base_supplies
  lassign [read_def $eco_def] eco_cells eco_nets eco_supplies

  # Cells
  set added {}
  set removed {}
  set resized {}
  set moved {}
  set fill_changes 0
  dict for {name cell} $eco_cells {
    if {![dict exists $base_cells $name]} {
      if {[fill [lindex $cell 0]]} {
        incr fill_changes
      } else {
        lappend added $name
      }
    }
  }
  dict for {name cell} $base_cells {
    if {[fill [lindex $cell 0]]} {
      if {![dict exists $eco_cells $name] || [dict get $eco_cells $name] ne $cell} {
        incr fill_changes
      }
      continue
    }
    if {![dict exists $eco_cells $name]} {
      lappend removed $name
      continue
    }
    lassign $cell master x y orientation
    lassign [dict get $eco_cells $name] eco_master eco_x eco_y eco_orientation
    if {$eco_master ne $master} {
      lappend resized $name
    }
    if {$eco_x != $x || $eco_y != $y || $eco_orientation ne $orientation} {
      lappend moved $name
    }
  }

  # Nets whose connections changed, and the cells on them
  set changed_nets {}
  set touched {}
  foreach name [lsort -unique [concat [dict keys $base_nets] [dict keys $eco_nets]]] {
    set before [expr {[dict exists $base_nets $name] ? [lindex [dict get $base_nets $name] 1] : {}}]
    set after [expr {[dict exists $eco_nets $name] ? [lindex [dict get $eco_nets $name] 1] : {}}]
    if {[dict exists $base_nets $name] && [dict exists $eco_nets $name] && $before eq $after} continue
    lappend changed_nets $name
    foreach {pins cells} [list $before $base_cells $after $eco_cells] {
      foreach pin $pins {
        set instance [lindex [split $pin] 0]
        if {$instance eq "PIN"} continue
        if {![dict exists $cells $instance]} {
          error "net $name connects $instance, which is no component"
        }
        if {![fill [lindex [dict get $cells $instance] 0]]} {
          dict set touched $instance 1
        }
      }
    }
  }
  set counted [lsort -unique [concat [dict keys $touched] $added $removed $resized $moved]]

  # Nets whose wiring changed: clock nets are those of the base with USE CLOCK
  set rerouted {}
  foreach kind {expected clock signal supply} {
    dict set rerouted $kind {}
  }
  dict for {name net} $base_nets {
    if {![dict exists $eco_nets $name]} continue
    if {[lindex $net 2] eq [lindex [dict get $eco_nets $name] 2]} continue
    if {$name in $changed_nets} {
      dict lappend rerouted expected $name
    } elseif {[lindex $net 0] eq "CLOCK"} {
      dict lappend rerouted clock $name
    } elseif {[lindex $net 0] in {POWER GROUND}} {
      dict lappend rerouted supply $name
    } else {
      dict lappend rerouted signal $name
    }
  }
  foreach name [lsort -unique [concat [dict keys $base_supplies] [dict keys $eco_supplies]]] {
    if {![dict exists $base_supplies $name] || ![dict exists $eco_supplies $name]
        || [dict get $base_supplies $name] ne [dict get $eco_supplies $name]} {
      dict lappend rerouted supply $name
    }
  }
  set clock_nets [llength [lmap {name net} $base_nets {expr {[lindex $net 0] eq "CLOCK" ? $name : [continue]}}]]
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

  # Report
  set report [open $report_file w]
  puts $report "# ECO $mode: $base_def to $eco_def"
  puts $report "read [dict size $base_cells] and [dict size $eco_cells] components, [dict size $base_nets] and\
    [dict size $eco_nets] nets, [dict size $base_supplies] and [dict size $eco_supplies] special nets in $seconds s"
  puts $report "added [llength $added]"
  puts $report "removed [llength $removed]"
  puts $report "resized [llength $resized]"
  puts $report "moved [llength $moved]"
  puts $report "fill, decap and tap cells changed $fill_changes (not counted)"
  puts $report "nets with changed connections [llength $changed_nets]"
  puts $report "cells on those nets [dict size $touched]"
  puts $report "counted [llength $counted] (at most $limit)"
  puts $report "rerouted nets in both with changed connections [llength [dict get $rerouted expected]]"
  puts $report "rerouted clock nets [llength [dict get $rerouted clock]] of $clock_nets"
  puts $report "rerouted supply nets [llength [dict get $rerouted supply]] of [dict size $base_supplies] special nets"
  puts $report "rerouted other signal nets [llength [dict get $rerouted signal]]"
  foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name [lsort $names] {
      puts $report "  $kind $name"
    }
  }
  foreach name $changed_nets {
    puts $report "  connections $name"
  }
  foreach name [lsort [dict keys $touched]] {
    puts $report "  on-changed-net $name"
  }
  foreach kind {expected clock supply signal} {
    foreach name [lsort [dict get $rerouted $kind]] {
      puts $report "  rerouted-$kind $name"
    }
  }
  close $report

  if {$mode eq "count"} {
    puts "ECO count: [llength $added] added, [llength $removed] removed, [llength $resized] resized,\
      [llength $moved] moved, [dict size $touched] on [llength $changed_nets] nets with changed connections;\
      [llength $counted] counted against at most $limit"
    if {[llength $counted] > $limit} {
      verdict "ECO count: FAIL, [llength $counted] cells exceed $limit"
    } else {
      verdict "ECO count: PASS"
    }
  } else {
    set clock [llength [dict get $rerouted clock]]
    set supply [llength [dict get $rerouted supply]]
    puts "ECO wiring: [llength [dict get $rerouted expected]] nets with changed connections rerouted,\
      $clock other clock nets, $supply supply nets, [llength [dict get $rerouted signal]] other signal nets"
    if {$clock > 0 || $supply > 0} {
      verdict "ECO wiring: FAIL, $clock clock nets and $supply supply nets rerouted"
    } else {
      verdict "ECO wiring: PASS"
    }
  }
} message]

if {$status} {
  verdict "ECO $mode: FAIL, $message"
  catch {
    set report [open $report_file w]
    puts $report "# ECO $mode: $base_def to $eco_def"
    close $report
  }
}
set report [open $report_file a]
puts $report [join $report_lines \n]
close $report
exit [expr {[string match "*FAIL*" $report_lines] ? 1 : 0}]
