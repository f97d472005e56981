# Hold buffers after hold repair, against room for five on each macro input and three on each input port

source [file join [file dirname [info script]] common.tcl]
if {![info exists ::env(STAGE)]} {
  puts "FAIL hold_buffers: STAGE names no database after hold repair"
  exit 1
}
set block [open_stage $::env(STAGE)]

# Hold repair comes after the clock tree: a clock port that still drives its
# registers directly means this database has had neither
set clock_net [[$block findBTerm clk] getNet]
set direct 0
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
    incr direct
  }
}
if {$direct > 0} {
  verdict 0 hold_buffers "$::env(STAGE) has no clock tree ($direct registers on the clk port), so no hold repair"
  finish
}

set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# Macro inputs driven by logic, tie cells left out
set macro_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$iterm isClocked]} continue
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      incr macro_inputs
    }
  }
}
# Input ports: their minimum outside delay is zero from the mean clock arrival, so the first
# register behind each needs its hold time, the hold uncertainty and its clock's offset from the
# mean as delay, about 30 ps or three delay cells at the fast corner
set port_inputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk ring_clk}} continue
  incr port_inputs
}

set budget [expr {5 * $macro_inputs + 3 * $port_inputs}]
verdict [expr {$hold_cells <= $budget}] hold_buffers \
  [format "%d hold cells (%.1f um2), room for %d (five on each of %d macro inputs, three on each of %d input ports)" \
    $hold_cells $hold_area $budget $macro_inputs $port_inputs]

finish
