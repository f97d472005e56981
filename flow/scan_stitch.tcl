# Scan chains stitched by location after the first global placement

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 4_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Scan flops whose scan input is still free, by clock
set flops_by_clock {}
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 1}]] {
  dict set flops_by_clock $clock {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      dict lappend flops_by_clock $clock $inst
    }
  }
}

# Serpentine order in a U: down the west half in bands from the north, then
# up the east half, so that every piece of it has one end near the north edge
proc serpentine {insts band_height} {
  global core dbu
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set bands [expr {int(ceil([$core dy] / ($band_height * $dbu)))}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int(([$core yMax] - $y) / ($band_height * $dbu))}]
    if {$x >= $middle} {
      set band [expr {2 * $bands - 1 - $band}]
    }
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

proc distance {inst bterm} {
  lassign [$inst getLocation] x y
  set box [$bterm getBBox]
  return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}

# A port's net; a port without one gets a new net
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Buffers and tie cells left driving nothing are removed, back to the source
proc remove_unloaded {net} {
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq {}} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

set chain_file [open $build_dir/4_stitch_scan_chains.txt w]
puts $chain_file "# chain position instance; each flop's QN drives the next scan input, so the data inverts at every flop"
foreach clock [dict keys $flops_by_clock] {
  set chains [lsearch -all -inline -index 1 $scan_chains $clock]
  set flops [serpentine [dict get $flops_by_clock $clock] $scan_band_height]
  set count [llength $chains]
  set total [llength $flops]
  set first 0
  foreach chain $chains {
    lassign $chain index clock after
    set length [expr {($total - $first) / $count}]
    incr count -1
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    # The chain ends nearer its scan output, the one end that is timed in function
    set port [$block findBTerm scan_out\[$index\]]
    if {[llength $members] > 1 && [distance [lindex $members 0] $port] < [distance [lindex $members end] $port]} {
      set members [lreverse $members]
    }

    # A synchronizer's first stage never ends a chain
    if {$sync_first_stage_pattern ne {} && [llength $members] > 1
        && [string match $sync_first_stage_pattern [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    # From the scan input port, or from a partition's scan output
    if {$after eq {}} {
      set source [port_net scan_in\[$index\]]
    } else {
      lassign [split $after /] inst_name pin_name
      set source [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    }
    set position 0
    foreach flop $members {
      [$flop findITerm SI] connect $source
      set source [[$flop findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block [$flop getName]_scan]
        [$flop findITerm QN] connect $source
      }
      puts $chain_file "$index $position [string map {\\ {}} [$flop getName]]"
      incr position
    }

    # The scan output port moves to the end of the chain. A net that still
    # feeds the chain, from a partition's scan output, gives up the port's
    # name, which a netlist would otherwise join to the port again.
    set old_net [$port getNet]
    $port disconnect
    $port connect $source
    if {$old_net ne "NULL"} {
      if {[$old_net getName] eq [$port getName] && [llength [$old_net getITerms]] > 1} {
        $old_net rename scan_chain${index}_head
      }
      remove_unloaded $old_net
    }
    puts "scan chain $index on $clock: [llength $members] flops"
  }
}
close $chain_file

save_checkpoint 4_stitch
