# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 3_pdn

# Cells swell under crowded routes unless the level turns that off
set routability_option -routability_driven
if {[info exists place_routability] && !$place_routability} {
  set routability_option -skip_routability
}
global_placement -timing_driven $routability_option -density $place_density -random_seed 1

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

# A placement that fails a gate is never saved, so make runs it again
source [file join [file dirname [info script]] gates.tcl]

save_checkpoint 4_place
