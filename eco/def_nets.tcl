# NETS section of a DEF from write_def, one statement a net

# Returns the text ahead of the section, the net names in order, a dict of
# each net's statement, and the text after the section
proc def_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS\n" $text]
  if {$first < 0 || $last < $first} {
    error "no NETS section in $file"
  }
  set head [string range $text 0 $first]
  set tail [string range $text [expr {$last + 1}] end]
  set lines [split [string range $text [expr {$first + 1}] $last] \n]
  set title [lindex $lines 0]
  if {![regexp {^NETS (\d+) ;$} $title -> count]} {
    error "NETS section of $file begins with '$title'"
  }

  set names {}
  set statements {}
  set name {}
  foreach line [lrange $lines 1 end-1] {
    if {[regexp {^    - (\S+) } $line -> next]} {
      if {$name ne {}} {
        dict set statements $name [join $statement \n]
      }
      if {[dict exists $statements $next]} {
        error "net $next stands twice in $file"
      }
      set name $next
      set statement [list $line]
      lappend names $name
    } elseif {$name ne {}} {
      lappend statement $line
    } else {
      error "NETS section of $file begins with '$line'"
    }
  }
  if {$name ne {}} {
    dict set statements $name [join $statement \n]
  }
  if {[llength $names] != $count} {
    error "NETS section of $file has [llength $names] nets, not $count"
  }
  return [list $head $names $statements $tail]
}
