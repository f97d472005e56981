# Scan chains: count, length and connectivity, traced through the placed netlist

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_detail"}]
set block [open_stage $stage]

set expected_chains [dict get {asof_lane 2 asof_dist 2 asof_engine 9} $level]
set sync_first_stage {*sync.first_stage*}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Buffers, inverters and the hold repair's delay cells pass the chain on
proc is_chain_buffer {inst} {
  if {![regexp {^(BUF|INV|HB[0-9])x} [[$inst getMaster] getName]]} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

# The next chain element behind a net: a scan input, or a partition's scan
# input, with buffers, inverters and delay cells followed
proc next_elements {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {[is_scan_flop $inst]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      }
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list partition $inst [string map {scan_in scan_out} $pin]]
    } elseif {[is_chain_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_elements [$output getNet]]
        }
      }
    }
  }
  return $found
}

# The scan output port behind a net, through buffers, inverters and delay cells
proc reaches_port {net port_name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port_name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_chain_buffer [$iterm getInst]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port_name]} {
          return 1
        }
      }
    }
  }
  return 0
}

set all_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set all_flops [$inst getName] 0
  }
}

set chains 0
set lengths {}
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
  incr chains
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set members {}
  set ok 1
  while {$net ne "NULL" && ![reaches_port $net scan_out\[$index\]]} {
    set next [next_elements $net]
    if {[llength $next] != 1} {
      verdict 0 scan_connectivity "chain $index: [llength $next] scan inputs behind net [$net getName]"
      set ok 0
      break
    }
    lassign [lindex $next 0] kind inst pin
    if {$kind eq "flop"} {
      lappend members [$inst getName]
      dict incr all_flops [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } else {
      lappend members "[$inst getName]/$pin"
      set net [[$inst findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} {
    verdict 0 scan_connectivity "chain $index ends on an unconnected pin"
    set ok 0
  }
  if {$ok} {
    set flops [lsearch -all -inline -not -glob $members */scan_out*]
    dict set lengths $index [llength $flops]
    verdict 1 scan_connectivity "chain $index: scan_in\[$index\] to scan_out\[$index\], [llength $flops] flops[expr {[llength $flops] < [llength $members] ? ", through [join [lsearch -all -inline -glob $members */scan_out*] { }]" : ""}]"
    if {[llength $flops] > 0} {
      set last [lindex $flops end]
      verdict [expr {![string match $sync_first_stage $last]}] scan_end "chain $index ends on $last"
    }

    # The record for the shift simulation lists the same flops in the same order
    set record $build_dir/${stage}_scan_chains.txt
    if {![file exists $record]} {
      verdict 0 scan_record "no $record"
    } else {
      set listed {}
      foreach line [split [read [open $record]] \n] {
        set fields [split $line " "]
        if {[llength $fields] == 3 && [lindex $fields 0] eq $index} {
          lappend listed [lindex $fields 2]
        }
      }
      set plain [lmap name $flops {string map {\\ {}} $name}]
      verdict [expr {$listed eq $plain}] scan_record "chain $index in $record"
    }
  }
}
verdict [expr {$chains == $expected_chains}] scan_chain_count "$chains chains, $expected_chains expected"

# Every scan flop on exactly one chain
set missing 0
set repeated 0
dict for {name count} $all_flops {
  if {$count == 0} { incr missing }
  if {$count > 1} { incr repeated }
}
verdict [expr {$missing == 0 && $repeated == 0}] scan_coverage \
  "[dict size $all_flops] scan flops, $missing on no chain, $repeated on more than one"

# Chains of one level's own flops differ by one flop at most
set own [lsort -integer [lmap {index length} $lengths {expr {$length > 0 ? $length : [continue]}}]]
if {[llength $own] > 0} {
  set balanced [expr {$level eq "asof_engine" || [lindex $own end] - [lindex $own 0] <= 1}]
  verdict $balanced scan_balance "own flops per chain: $lengths"
}

finish
