# Gates of the globally placed design: constraints, macros and supplies

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set gate_dir $build_dir/reports
file mkdir $gate_dir
set gate_file [open $gate_dir/4_place_gates.txt w]
set gate_failures 0

proc gate {ok name text} {
  set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  puts $line
  puts $::gate_file $line
  if {!$ok} {
    incr ::gate_failures
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Constraints
# These reports are judged by CI. Scan inputs are stitched after this stage,
# so until then they are unconstrained; their list goes beside the report.
tee -quiet -file $gate_dir/4_place_unconstrained.txt {check_setup -verbose -unconstrained_endpoints}
set unstitched [open $gate_dir/4_place_unstitched.txt w]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    puts $unstitched "[string map {\\ {}} [$inst getName]]/SI"
  }
}
close $unstitched

# Each mode's constraints are read again on their own, so that every object
# that they fail to match is reported. The first mode takes over the loaded
# constraints, which nothing after this needs.
set_mode func
foreach mode {func shift} {
  set sdc_file $::env(SDC_[string toupper $mode])
  tee -quiet -file $gate_dir/4_place_sdc_$mode.txt [list read_sdc -mode $mode $sdc_file]
}

# Macros and partitions
set blocks {}
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend fixed_cells $inst
  }
}

proc orientation_allowed {master orientation} {
  set x [$master getSymmetryX]
  set y [$master getSymmetryY]
  set r90 [$master getSymmetryR90]
  return [dict get [list R0 1 MX $x MY $y R180 [expr {$x && $y}] R90 $r90 R270 [expr {$r90 && $x && $y}] \
    MXR90 [expr {$r90 && $x}] MYR90 [expr {$r90 && $y}]] $orientation]
}

set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set illegal 0
foreach inst $blocks {
  set name [$inst getName]
  set box [$inst getBBox]
  set master [$inst getMaster]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus], not fixed"
  }
  if {![$core contains [$box getBox]]} {
    lappend faults "outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "off the manufacturing grid"
  }
  if {![orientation_allowed $master [$inst getOrient]]} {
    lappend faults "orientation [$inst getOrient], which its LEF symmetry does not allow"
  }
  foreach other $blocks {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  set covered 0
  foreach cell $fixed_cells {
    if {[overlaps $box [$cell getBBox]]} {
      incr covered
    }
  }
  if {$covered > 0} {
    lappend faults "covers $covered fixed cells (taps or end caps)"
  }
  if {[llength $faults] > 0} {
    gate 0 macro_placement "$name at [microns [$box xMin]] [microns [$box yMin]]: [join $faults {; }]"
    incr illegal
  }
}
gate [expr {$illegal == 0}] macro_placement "[llength $blocks] macros, $illegal placed illegally"

# Supply pins on a supply net of their kind
set supply_pins 0
set open_pins 0
set supply_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 10} {
        gate 0 supply_pins "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $kind] net"
      }
    } else {
      dict set supply_nets [$net getName] $net
    }
  }
}
gate [expr {$open_pins == 0}] supply_pins "$open_pins of $supply_pins supply pins off their nets"

# Supply nets with a port and a grid
dict for {name net} $supply_nets {
  set ok [expr {[llength [$net getBTerms]] > 0 && [llength [$net getSWires]] > 0}]
  gate $ok supply_nets "$name has [llength [$net getBTerms]] ports and [llength [$net getSWires]] special wires"
}

# Macro supply pins reached by the grid: some shape of the pin touches a wire
# or via of its net on the same layer
proc grid_shapes {net area} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps $area [$sbox getBox]]} continue
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend shapes [list [[$via getBottomLayer] getName] [$sbox getBox]]
        lappend shapes [list [[$via getTopLayer] getName] [$sbox getBox]]
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox getBox]]
      }
    }
  }
  return $shapes
}

set macro_pins 0
set unreached 0
foreach inst $blocks {
  set area [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    incr macro_pins
    set shapes [grid_shapes [$iterm getNet] $area]
    set reached 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      foreach shape $shapes {
        if {[lindex $shape 0] eq [$layer getName] && [[lindex $shape 1] intersects $rect]} {
          set reached 1
          break
        }
      }
      if {$reached} break
    }
    if {!$reached} {
      incr unreached
      gate 0 macro_supply "[$inst getName]/[[$iterm getMTerm] getName] is not reached by the grid of [[$iterm getNet] getName]"
    }
  }
}
gate [expr {$unreached == 0}] macro_supply "$unreached of $macro_pins macro supply pins unreached by the grid"

close $gate_file
if {$gate_failures > 0} {
  error "$gate_failures placement gates failed, listed in $gate_dir/4_place_gates.txt"
}
