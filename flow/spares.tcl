# Spare cells for metal-only changes, placed after the first global placement

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 4_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Nets that the spare flops join: the clock port's net, ungated until the
# tree is built, and the scan enable
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "spares: no net on port $name"
  }
  return [$port getNet]
}
set clock_net [port_net $spare_flop_clock]
set scan_enable [port_net scan_en]

# Group sites
# Each region is cut into squares no wider than the reach, and a group sits
# at the placed standard cell nearest each square's centre
source [file join [file dirname [info script]] spare_plan.tcl]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
  lappend cells [$inst getLocation]
}
proc nearest_cell {x y} {
  set best {}
  foreach location $::cells {
    lassign $location cell_x cell_y
    set gap [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq {} || $gap < $best_gap} {
      set best $location
      set best_gap $gap
    }
  }
  return $best
}
set sites {}
foreach centre [spare_squares $block] {
  lassign $centre x y
  lappend sites [list g[llength $sites] [nearest_cell [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] $spare_group]
}

# Anchored groups
# A group may also sit beside a port, or at the middle of the pins that a
# constant reaches through inverters and buffers
proc constant_pins {tie_name} {
  set block [ord::get_db_block]
  set tie [$block findInst $tie_name]
  if {$tie eq "NULL"} {
    error "spares: no instance $tie_name"
  }
  set nets {}
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set pins {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
foreach {name anchor kinds} $spare_anchored_groups {
  lassign $anchor type object
  if {$type eq "port"} {
    set box [[$block findBTerm $object] getBBox]
    set location [nearest_cell [$box xCenter] [$box yCenter]]
  } elseif {$type eq "constant"} {
    set pins [constant_pins $object]
    if {[llength $pins] == 0} {
      error "spares: the constant of $object reaches no pin"
    }
    set xs [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 1}]
    set location [nearest_cell [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  } else {
    error "spares: unknown anchor $anchor"
  }
  lappend sites [list $name $location $kinds]
}

# Cells
# Inputs share a few tie cells in each group, and outputs stay open. Gates
# and ties are kept from later repairs here; the flops only once the tree is
# built, since the tree builder stops on a flop that is kept.
foreach site $sites {
  lassign $site group location kinds
  lassign $location x y
  set tied {}
  set kept {}
  set index 0
  foreach {master count} $kinds {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$index]
      if {$inst eq "NULL"} {
        error "spares: cannot create $master"
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $scan_enable}
          SI {}
          default {lappend tied $iterm}
        }
      }
      if {![[$inst getMaster] isSequential]} {
        lappend kept $inst
      }
    }
  }
  set ties [spare_ties $kinds]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie$tie]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block spare_${group}_low$tie]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $tied [expr {$tie * $spare_tie_pins}] [expr {($tie + 1) * $spare_tie_pins - 1}]] {
      $iterm connect $net
    }
    lappend kept $inst
    $net setDoNotTouch 1
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts "spares: group $group of [expr {$index + $ties}] cells at [format {%.2f %.2f} \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
}
global_connect

# Gate: the placed spares of each kind against the plan
file mkdir $build_dir/reports
set gate_file [open $build_dir/reports/4_spares_gates.txt w]
set failures 0
foreach item [spare_verdicts $block] {
  lassign $item ok text
  set line "[expr {$ok ? "PASS" : "FAIL"}] spares $text"
  puts $line
  puts $gate_file $line
  if {!$ok} {
    incr failures
  }
}
close $gate_file
if {$failures > 0} {
  error "spares: $failures kinds differ from the plan"
}

save_checkpoint 4_spares
