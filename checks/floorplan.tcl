# Floorplan targets of the specification, held against the placed design

source [file join [file dirname [info script]] common.tcl]

# Highest routing level that a routed wire uses: the decoder walks its paths,
# each of which starts on a layer, and stops at the end code (12)
proc wire_top_level {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode <= 3} {
      set level [[$decoder getLayer] getRoutingLevel]
      if {$level > $top} {
        set top $level
      }
    }
  }
  return $top
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_detail"}]

set block [open_stage $stage]
set die [$block getDieArea]
set core [$block getCoreArea]

# The level's settings
source $repo_dir/flow/$level.cfg.tcl
if {[info exists ::env(GRADE_SETTINGS)]} {
  source [file join $repo_dir $::env(GRADE_SETTINGS)]
}

# A derivative may mirror register files east to west, so that their pins
# face a zone east of them: its settings name the group
set mirrored_pattern {}
set zone_widths {}
if {[info exists mirrored_macro_pattern]} {
  set mirrored_pattern $mirrored_macro_pattern
}
if {[info exists macro_zones_after]} {
  set zone_widths [dict values $macro_zones_after]
}
proc mirrored_allowed {name} {
  return [expr {$::mirrored_pattern ne {} && [string match $::mirrored_pattern [string map {\\ {}} $name]]}]
}

# Macros and partitions: orientation, grid, inside the core, no overlap
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
foreach inst $blocks {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set allowed {R0 MX}
  if {[mirrored_allowed $name]} {
    lappend allowed MY R180
  }
  verdict [expr {$orient in $allowed}] orientation "$name is $orient"
  set grid [[ord::get_db_tech] getManufacturingGrid]
  verdict [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] grid "$name at [microns [$box xMin]] [microns [$box yMin]]"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict $inside inside_core $name
  foreach other $blocks {
    if {[$other getName] <= $name} continue
    set other_box [$other getBBox]
    set overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                       && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
    if {$overlap} {
      verdict 0 overlap "$name overlaps [$other getName]"
    }
  }

  # Register files keep their pins on the west face, mirrored ones on the east face
  set master [$inst getMaster]
  if {[string match fakeregfile* [$master getName]]} {
    set east [expr {$orient in {MY R180}}]
    set facing 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      foreach geometry [$iterm getGeometries] {
        set pin_box [lindex $geometry 1]
        if {$east ? [$pin_box xMax] != [$box xMax] : [$pin_box xMin] != [$box xMin]} {
          set facing 0
        }
      }
    }
    verdict $facing [expr {$east ? "pins_east" : "pins_west"}] "$name"
  }
}

# Channels between neighbouring blocks: the gap along x between east-west
# neighbours, and at the top also along y between north-south neighbours
set channel_limit 12.0
set widest 0.0
foreach inst $blocks {
  set box [$inst getBBox]
  foreach axis {x y} {
    if {$axis eq "y" && $level ne "asof_engine"} continue
    set nearest {}
    foreach other $blocks {
      set other_box [$other getBBox]
      if {$axis eq "x"} {
        set facing [expr {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
        set gap [expr {[$other_box xMin] - [$box xMax]}]
      } else {
        set facing [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]}]
        set gap [expr {[$other_box yMin] - [$box yMax]}]
      }
      if {$facing && $gap >= 0 && ($nearest eq {} || $gap < $nearest)} {
        set nearest $gap
      }
    }
    # The zone that mirrored register files face is the settings' zone, not a channel
    if {$nearest ne {} && $axis eq "x" && [$inst getOrient] in {MY R180} && [llength $zone_widths] > 0} {
      set gap [microns $nearest]
      set zone [lindex $zone_widths 0]
      verdict [expr {$gap >= $zone - 0.06 && $gap <= $zone + 0.06}] zone [format "%.2f um x of %s, zone %.2f um" $gap [$inst getName] $zone]
      continue
    }
    if {$nearest ne {}} {
      set gap [microns $nearest]
      set widest [expr {max($widest, $gap)}]
      if {$gap > $channel_limit} {
        verdict 0 channels "[format %.2f $gap] um $axis of [$inst getName]"
      }
    }
  }
}
if {[llength $blocks] > 1} {
  verdict [expr {$widest <= $channel_limit}] channels [format "widest %.2f um, limit %.1f um" $widest $channel_limit]
}

# Pin sides
proc port_pins {block pattern} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $pins
}

proc on_edge {block pattern edge} {
  set die [$block getDieArea]
  set pins [port_pins $block $pattern]
  if {[llength $pins] == 0} {
    verdict 0 pin_sides "no port matches $pattern"
    return
  }
  set wrong {}
  foreach pin $pins {
    lassign $pin name lx ly ux uy
    set ok [switch $edge {
      left   {expr {$lx == [$die xMin]}}
      right  {expr {$ux == [$die xMax]}}
      top    {expr {$uy == [$die yMax]}}
      bottom {expr {$ly == [$die yMin]}}
    }]
    if {!$ok} {
      lappend wrong $name
    }
  }
  verdict [expr {[llength $wrong] == 0}] pin_sides "$pattern on the $edge edge ([llength $wrong] of [llength $pins] elsewhere[expr {[llength $wrong] ? ": [lindex $wrong 0]" : ""}])"
}

# Groups of ports in order from the north, each group's pins together
proc north_to_south {block patterns} {
  set spans {}
  foreach pattern $patterns {
    set low {}
    set high {}
    foreach pin [port_pins $block $pattern] {
      set y [lindex $pin 2]
      if {$low eq {} || $y < $low} { set low $y }
      if {$high eq {} || $y > $high} { set high $y }
    }
    if {$low eq {}} {
      verdict 0 pin_order "no port matches $pattern"
      return
    }
    lappend spans [list $pattern $low $high]
  }
  set ok 1
  for {set index 1} {$index < [llength $spans]} {incr index} {
    lassign [lindex $spans [expr {$index - 1}]] north_pattern north_low
    lassign [lindex $spans $index] south_pattern south_low south_high
    if {$south_high >= $north_low} {
      set ok 0
      verdict 0 pin_order "$south_pattern reaches up to $north_pattern"
    }
  }
  verdict $ok pin_order "[join $patterns {, }] from north to south, each together"
}

# Ports interleaved bit by bit: read from north to south, each run holds the
# same field bit of every prefix in the given order, and each field's bits
# follow one another, most significant first
proc interleaved {block prefixes} {
  set pins {}
  foreach prefix $prefixes {
    foreach pin [port_pins $block ${prefix}*] {
      lappend pins [list [lindex $pin 0] [expr {[lindex $pin 2] + [lindex $pin 4]}]]
    }
  }
  set pins [lsort -integer -decreasing -index 1 $pins]
  set count [llength $prefixes]
  if {[llength $pins] == 0 || [llength $pins] % $count != 0} {
    verdict 0 pin_order "[llength $pins] pins of [join $prefixes {, }] do not form runs of $count"
    return
  }

  set faults {}
  set fields {}
  set previous {}
  for {set index 0} {$index < [llength $pins]} {incr index $count} {
    set run [lmap pin [lrange $pins $index [expr {$index + $count - 1}]] {lindex $pin 0}]
    set suffix [string range [lindex $run 0] [string length [lindex $prefixes 0]] end]
    set expected [lmap prefix $prefixes {string cat $prefix $suffix}]
    if {$run ne $expected} {
      lappend faults "[join $run { }] where [join $expected { }] was due"
      continue
    }
    if {![regexp {^([^[]*)(\[([0-9]+)\])?$} $suffix -> field - bit]} continue
    if {$field ne [lindex $previous 0]} {
      if {$field in $fields} {
        lappend faults "$field is split"
      }
      lappend fields $field
    } elseif {$bit eq {} || [lindex $previous 1] eq {} || $bit != [lindex $previous 1] - 1} {
      lappend faults "$suffix follows bit [lindex $previous 1] of $field"
    }
    set previous [list $field $bit]
  }
  set shown [expr {[llength $faults] ? ": [lindex $faults 0]" : ""}]
  verdict [expr {[llength $faults] == 0}] pin_order \
    "[join $prefixes {, }] interleaved bit by bit from north to south, fields [join $fields {, }] ([llength $faults] faults$shown)"
}

switch $level {
  asof_lane {
    on_edge $block probe_* left
    on_edge $block insert_* left
    on_edge $block result_* right
  }
  asof_dist {
    on_edge $block probe* left
    on_edge $block insert* left
    north_to_south $block {probe* insert*}
    interleaved $block {probe0_ probe1_ probe2_ probe3_}
    interleaved $block {insert0_ insert1_ insert2_ insert3_}
    on_edge $block lane* right
    north_to_south $block {lane0_* lane1_* lane2_* lane3_*}
    on_edge $block rst_n right
  }
  asof_engine {
    on_edge $block probe* left
    on_edge $block insert* left
    north_to_south $block {probe* insert*}
    interleaved $block {probe0_ probe1_ probe2_ probe3_}
    interleaved $block {insert0_ insert1_ insert2_ insert3_}
    on_edge $block result* right
    north_to_south $block {result0_* result1_* result2_* result3_*}
    foreach pattern {ring_* clk ring_clk rst_n ring_rst_n scan_* test_mode} {
      on_edge $block $pattern top
    }
  }
  default {
    verdict 0 pin_sides "no pin rules for level $level"
  }
}

# Routing layers: settings and shapes against the locked limits
set limits_file $repo_dir/signoff/$level.limits.toml
set limits [expr {[file exists $limits_file] ? [read [open $limits_file]] : ""}]
if {![regexp -line {^top_layer\s*=\s*"(M[0-9]+)"} $limits -> top_layer]
    || ![regexp -line {^top_supply_layer\s*=\s*"(M[0-9]+)"} $limits -> top_supply_layer]} {
  verdict 0 routing_layers "no routing layers in $limits_file"
} else {
  verdict [expr {$top_routing_layer eq $top_layer}] routing_layers "flow settings route up to $top_routing_layer, the limit is $top_layer"
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
  set high_pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr high_pins
        }
      }
    }
  }
  verdict [expr {$high_pins == 0}] routing_layers "$high_pins pin shapes above $top_layer"
  set high_supply 0
  set high_signal 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
          incr high_supply
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial] && [wire_top_level $wire] > $top_level} {
      incr high_signal
    }
  }
  verdict [expr {$high_supply == 0}] routing_layers "$high_supply supply shapes above $top_supply_layer"
  verdict [expr {$high_signal == 0}] routing_layers "$high_signal signal nets with wires above $top_layer"
}

# Spares of each kind against the plan of the level's settings
source $repo_dir/flow/spare_plan.tcl
foreach item [spare_verdicts $block] {
  lassign $item ok text
  verdict $ok spares $text
}

finish
