# Cells of one stage without the wiring: blocks blue, standard cells magenta, the lane's insert loop yellow,
# spare cells cyan and spares in use green

source [file join [file dirname [info script]] setup.tcl]
read_physical

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

set stage $::env(STAGE)
set image_file $build_dir/images/${stage}_placement.png
file mkdir [file dirname $image_file]
file delete $image_file
read_def $build_dir/$stage.def

# Cell groups and their highlight groups
# Buffers that the layout added on the insert loop's nets carry no prefix of
# the loop, so they are drawn with the other standard cells.
set marked_patterns {asof_lane u_insert_loop.*}
set marked_pattern [expr {[dict exists $marked_patterns $level] ? [dict get $marked_patterns $level] : ""}]
set highlight_groups {macro 7 marked 1 standard 6 spare 2 connected 0}
set members [dict create macro {} marked {} standard {} spare {} connected {}]
set labels {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    dict lappend members macro $name
    if {[$master getName] in $partition_levels} {
      set box [$inst getBBox]
      lappend labels $name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  } elseif {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  } elseif {[string match spare_* $name]} {
    # A spare is in use once a data input has left its group's tie cells
    set group spare
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      if {[$iterm getNet] ne "NULL" && ![string match spare_*_low* [[$iterm getNet] getName]]} {
        set group connected
      }
    }
    dict lappend members $group $name
  } elseif {$marked_pattern ne "" && [string match $marked_pattern $name]} {
    dict lappend members marked $name
  } else {
    dict lappend members standard $name
  }
}
dict for {group names} $members {
  puts "$group cells: [llength $names]"
}
if {$marked_pattern ne "" && [llength [dict get $members marked]] == 0} {
  fail "no cell of $level matches $marked_pattern"
}

# Longest side 2000 pixels at every level
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]] / 2000.0}]

# The display controls work only inside the window, so the drawing runs there
proc draw_cells {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  dict for {group names} $::members {
    foreach name $names {
      gui::highlight_inst $name [dict get $::highlight_groups $group]
    }
  }
  foreach {name x y} $::labels {
    add_label -position [list $x $y] -color white $name
  }
  save_image -resolution $::resolution $::image_file
}
gui::show draw_cells false

if {![file exists $image_file]} {
  fail "no picture written to $image_file"
}
