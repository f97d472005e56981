# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 3_pdn

# Reset spine
# A level may give partition reset pins a buffer chain of their own, which
# starts at their present driver beside a buffer for its other loads: one
# buffer beside the driver, one at the corner of the L toward the
# pins and one at their centroid, on the upper layers. The chain goes in
# before placement, whose buffering would otherwise split the pins' net, and
# the chain is kept out of later repairs, which would hang other loads on its
# nets and size its buffers down. Its buffers return to their places after
# placement.
set spine_buffers {}
if {[info exists reset_spine]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach pin $reset_spine {
    set split [string last / $pin]
    set box [[[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm \
      [string range $pin [expr {$split + 1}] end]] getBBox]
    lappend xs [expr {double([$box xCenter]) / $dbu}]
    lappend ys [expr {double([$box yCenter]) / $dbu}]
  }
  set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set bend [list [lindex $centroid 0] [lindex $reset_spine_source 1]]

  # The present driver keeps two loads: the spine and one buffer for the rest
  set split [string last / [lindex $reset_spine 0]]
  set source_net [[[$block findInst [string range [lindex $reset_spine 0] 0 [expr {$split - 1}]]] findITerm \
    [string range [lindex $reset_spine 0] [expr {$split + 1}] end]] getNet]
  set other_loads {}
  foreach iterm [$source_net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && [lsearch -exact $reset_spine $name] < 0} {
      lappend other_loads [string map {[ \\[ ] \\]} $name]
    }
  }
  set buffer [get_full_name [insert_buffer -buffer_cell $reset_spine_buffer -load_pins [get_pins $other_loads] \
    -location $reset_spine_source -buffer_name rstbuf_rest -net_name rst_rest]]
  lappend spine_buffers $buffer $reset_spine_source
  foreach location [list $reset_spine_source $bend $centroid] {
    set buffer [get_full_name [insert_buffer -buffer_cell $reset_spine_buffer -load_pins [get_pins $reset_spine] \
      -location $location -buffer_name rstbuf_spine -net_name rst_spine]]
    lappend spine_buffers $buffer $location
  }
  $source_net setDoNotTouch 1
  foreach {buffer location} [lrange $spine_buffers 2 end] {
    set net [[[$block findInst $buffer] findITerm Y] getNet]
    route_nets_on_layers $reset_spine_layers [get_nets [$net getName]]
    $net setDoNotTouch 1
    [$block findInst $buffer] setDoNotTouch 1
    puts "place: reset spine buffer $buffer at $location drives [$net getName]"
  }
}

# Cells swell under crowded routes unless the level turns that off
set routability 1
if {[info exists place_routability] && !$place_routability} {
  set routability 0
}
place_globally $routability $place_density 1

# A level may name partition pins whose drivers must lie at a given place:
# every cell that drives the pin, back to ports and registers, is moved there
# and legalized later
if {[info exists placed_cones]} {
  set block [ord::get_db_block]
  foreach {pin location} $placed_cones {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set nets [list [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]]
    set cone {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] isBlock] || [dict exists $cone $driver]} continue
        dict set cone $driver 1
        if {[[$driver getMaster] isSequential]} continue
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
    foreach driver [dict keys $cone] {
      place_inst -name [$driver getName] -location $location
    }
    puts "place: [dict size $cone] cells driving $pin moved to $location"
  }
}

foreach {buffer location} $spine_buffers {
  place_inst -name $buffer -location $location
}

# A placement that fails a gate is never saved, so make runs it again
source [file join [file dirname [info script]] gates.tcl]

save_checkpoint 4_place
