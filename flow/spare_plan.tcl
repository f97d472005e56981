# Spare-cell plan of a level, from its settings: group sites and cell counts

# Square centres (microns) of the spare grid: each region in squares no
# wider than the reach
proc spare_squares {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set regions $::spare_regions
  if {$regions eq {}} {
    set regions [list [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
      [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]]
  }
  set centres {}
  foreach region $regions {
    lassign $region x_low y_low x_high y_high
    set columns [expr {int(ceil(($x_high - $x_low) / $::spare_reach))}]
    set rows [expr {int(ceil(($y_high - $y_low) / $::spare_reach))}]
    set width [expr {($x_high - $x_low) / $columns}]
    set height [expr {($y_high - $y_low) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {$x_low + ($column + 0.5) * $width}] [expr {$y_low + ($row + 0.5) * $height}]]
      }
    }
  }
  return $centres
}

# Inputs of a spare that take a tie: all but the clock and the scan pins
proc spare_tied_pins {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare plan: no cell $master_name"
  }
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} {
      incr count
    }
  }
  return $count
}

# Groups as {name kinds}, the grid's first, then the anchored ones
proc spare_groups {block} {
  set groups {}
  set index 0
  foreach centre [spare_squares $block] {
    lappend groups [list g$index $::spare_group]
    incr index
  }
  foreach {name anchor kinds} $::spare_anchored_groups {
    lappend groups [list $name $kinds]
  }
  return $groups
}

# Ties of a group: a few, each taking up to spare_tie_pins inputs
proc spare_ties {kinds} {
  set pins 0
  foreach {master count} $kinds {
    incr pins [expr {$count * [spare_tied_pins $master]}]
  }
  return [expr {int(ceil(double($pins) / $::spare_tie_pins))}]
}

# Planned count of each cell kind
proc spare_plan {block} {
  set plan {}
  foreach group [spare_groups $block] {
    lassign $group name kinds
    foreach {master count} $kinds {
      dict incr plan $master $count
    }
    dict incr plan $::spare_tie [spare_ties $kinds]
  }
  return $plan
}

# Spares in a database, by kind
proc spare_census {block} {
  set census {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict incr census [[$inst getMaster] getName]
    }
  }
  return $census
}

# Placed spares against the plan: a list of {ok text}
proc spare_verdicts {block} {
  set plan [spare_plan $block]
  set census [spare_census $block]
  set verdicts {}
  foreach master [lsort -unique [concat [dict keys $plan] [dict keys $census]]] {
    set planned [expr {[dict exists $plan $master] ? [dict get $plan $master] : 0}]
    set found [expr {[dict exists $census $master] ? [dict get $census $master] : 0}]
    lappend verdicts [list [expr {$planned == $found}] "$master: $found placed, $planned planned"]
  }
  if {[dict size $plan] == 0} {
    lappend verdicts [list 0 "the plan holds no spare"]
  }
  return $verdicts
}
