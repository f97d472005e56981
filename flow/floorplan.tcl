# Floorplan: die from the measured area, macros, pins, taps and scan flops

source [file join [file dirname [info script]] setup.tcl]

read_physical
read_libraries SS
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Measured area, with each flop counted as its scan twin
proc scan_twin {master_name} {
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDFH\1} twin]} {
    return $twin
  }
  return {}
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne {}} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die size
set site_width 0.054
set row_height 0.27
if {[llength $partition_levels] == 0} {
  set core_height [expr {$die_height - 2 * $core_margin}]
  set core_width [expr {($cell_area / $starting_utilization + $macro_area) / $core_height}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin}]
} else {
  proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  }
  lassign [master_size asof_dist] dist_width dist_height
  lassign [master_size asof_lane] lane_width lane_height
  set lane_pitch [expr {$lane_height + $lane_channel}]
  set stack_height [expr {$lanes * $lane_height + ($lanes - 1) * $lane_channel}]
  if {abs($dist_height - $stack_height) > 0.001} {
    error "the distributor is [format %.3f $dist_height] um tall, the lane stack [format %.3f $stack_height] um"
  }
  set die_width [expr {2 * $core_margin + $west_column + $dist_width + $lane_width + 2 * $partition_channel + $east_column}]
  set die_height [expr {2 * $core_margin + $stack_height + $partition_channel + $north_strip}]

  # The north strip takes up what the outline's ratio leaves, in whole rows
  set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
  set ratio_height [expr {ceil($outline_ratio * $die_width / $row_height - 1e-6) * $row_height}]
  set die_height [expr {max($die_height, $ratio_height)}]
  puts [format "floorplan: outline ratio %.4f, north strip %.2f um" [expr {$die_height / $die_width}] \
    [expr {$die_height - 2 * $core_margin - $stack_height - $partition_channel}]]
}
# A grade that keeps another grade's outline names its width
if {[info exists kept_die_width]} {
  set die_width $kept_die_width
}
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cell area %.1f um2 (scan flops), macros %.1f um2, starting utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * $cell_area / $free_area}]]

# Macros
# A macro's origin sits on a row boundary, and is moved by whole rows until
# its first signal pin lies on an M4 track, so that pins are reached straight.
proc on_m4_track {master orientation y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$orientation in {MX R180}} {
      set pin_y [expr {double([$master getHeight]) / $dbu - $pin_y}]
    }
    set offset [expr {round(($y + $pin_y - 0.012) * 1000) % 48}]
    return [expr {$offset == 0}]
  }
  return 1
}

# Row nearest to the limit at which the pins lie on track, in either
# orientation. The limit is the core edge, or the macro before in a stack.
# A mirrored column turns its macros east to west, so that their pins face
# east.
proc macro_row {master side limit {mirrored 0}} {
  global core_ly row_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$side eq "north"} {
    set start [expr {int(floor(($limit - $core_ly - $height) / $row_height + 1e-6))}]
    set step -1
    set orientations {R0 MX}
  } else {
    set start [expr {int(ceil(($limit - $core_ly) / $row_height - 1e-6))}]
    set step 1
    set orientations {MX R0}
  }
  set best {}
  foreach orientation $orientations {
    set rows $start
    while {![on_m4_track $master $orientation [expr {$core_ly + $rows * $row_height}]]} {
      incr rows $step
    }
    if {$best eq {} || abs($rows - $start) < abs([lindex $best 0] - $start)} {
      set best [list $rows $orientation]
    }
  }
  lassign $best rows orientation
  if {$mirrored} {
    set orientation [dict get {R0 MY MX R180} $orientation]
  }
  return [list [expr {$core_ly + $rows * $row_height}] $orientation]
}

if {[llength $macro_columns] > 0} {
  # Instances of each group by query on master and hierarchy, the pattern
  # taking the names without their escapes
  set members {}
  set column_width 0.0
  foreach column $macro_columns {
    set width 0.0
    foreach group [concat {*}$column] {
      lassign [dict get $macro_groups $group] master_name pattern
      if {![dict exists $members $group]} {
        set names {}
        foreach inst [$block getInsts] {
          if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend names [$inst getName]
          }
        }
        dict set members $group [lsort -dictionary $names]
      }
      set master [$db findMaster $master_name]
      set width [expr {max($width, double([$master getWidth]) / $dbu)}]
    }
    set column_width [expr {$column_width + $width}]
  }
  # Columns that face a zone of their own keep that zone's width instead of a channel after them
  set zone_width 0.0
  set zones 0
  foreach {column width} $macro_zones_after {
    set zone_width [expr {$zone_width + $width}]
    incr zones
  }
  set channel [expr {($core_width - $macro_west_zone - $macro_east_zone - $column_width - $zone_width) / ([llength $macro_columns] - 1 - $zones)}]
  puts [format "floorplan: macro channels %.2f um" $channel]
  if {$channel < $macro_channel_min} {
    error "macro channels of [format %.2f $channel] um are under $macro_channel_min um"
  }

  # Columns from the west, each a stack down from the north edge and a stack
  # up from the south edge
  set x [expr {$core_lx + $macro_west_zone}]
  set column_index 0
  foreach column $macro_columns {
    set mirrored [expr {$column_index in $macro_mirrored_columns}]
    set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
    set width 0.0
    set limits [dict create north $core_uy south $core_ly]
    foreach stack $column side {north south} {
      foreach group $stack {
        set names [dict get $members $group]
        if {[llength $names] == 0} {
          error "no instance left in macro group $group"
        }
        set name [lindex $names 0]
        dict set members $group [lrange $names 1 end]
        set master [[$block findInst $name] getMaster]
        lassign [macro_row $master $side [dict get $limits $side] $mirrored] y orientation
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        set height [expr {double([$master getHeight]) / $dbu}]
        dict set limits $side [expr {$side eq "north" ? $y : $y + $height}]
        set width [expr {max($width, double([$master getWidth]) / $dbu)}]
      }
    }
    set gap [expr {[dict get $limits north] - [dict get $limits south]}]
    if {$gap < 0} {
      error "the macro stacks of the column at [format %.2f $x] um overlap"
    }
    if {[dict exists $macro_zones_after $column_index]} {
      set x [expr {$x + $width + [dict get $macro_zones_after $column_index]}]
    } else {
      set x [expr {$x + $width + $channel}]
    }
    incr column_index
  }
  dict for {group names} $members {
    if {[llength $names] > 0} {
      error "macro group $group has [llength $names] instances without a place"
    }
  }
} elseif {[llength $partition_levels] > 0} {
  # Distributor column on the west, lanes stacked from the north. The stack
  # starts at the first point of the level's grid inside the core, so that
  # the partitions' pins stay on the top's tracks.
  lassign $block_origin_grid grid_x grid_y
  set stack_y [expr {ceil($core_ly / $grid_y - 1e-6) * $grid_y}]
  set dist_x [expr {ceil(($core_lx + $west_column) / $grid_x - 1e-6) * $grid_x}]
  set lane_x [expr {$dist_x + $dist_width + $partition_channel}]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "asof_dist"} {
      set dist_inst $inst
      place_macro -macro_name [$inst getName] -location [list $dist_x $stack_y] -orientation R0 -exact
    } elseif {$master_name eq "asof_lane"} {
      regexp {([0-9]+)[^0-9]*$} [$inst getName] -> lane
      set y [expr {$stack_y + ($lanes - 1 - $lane) * $lane_pitch}]
      place_macro -macro_name [$inst getName] -location [list $lane_x $y] -orientation R0 -exact
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Taps, and rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Rows of the west column, between the core's edge and the distributor, for
# the buffers of the ports that face it. They stop short of the distributor
# by the power grid's halo, and an end cap closes each end.
if {[llength $partition_levels] > 0 && $west_column > 0} {
  set site_dbu [expr {round($site_width * $dbu)}]
  set row_x [$core xMin]
  set row_end [expr {round(($dist_x - [lindex $pdn_macro_halo 0]) * $dbu)}]
  set sites [expr {int(floor(($row_end - $row_x) / double($site_dbu)))}]
  set end_cap [$db findMaster TAPCELL_ASAP7_75t_R]
  set orients {}
  foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [list [$row getOrient] [$row getSite]]
  }
  set dist_box [$dist_inst getBBox]
  set west_rows 0
  dict for {y row} $orients {
    if {$y < [$dist_box yMin] || $y + round($row_height * $dbu) > [$dist_box yMax]} continue
    lassign $row orient site
    odb::dbRow_create $block WEST_ROW_$west_rows $site $row_x $y $orient HORIZONTAL $sites $site_dbu
    foreach side {0 1} {
      set cap [odb::dbInst_create $block $end_cap WEST_END_${west_rows}_$side]
      $cap setOrient $orient
      $cap setLocation [expr {$side == 0 ? $row_x : $row_x + ($sites * $site_dbu) - [$end_cap getWidth]}] $y
      $cap setPlacementStatus LOCKED
    }
    incr west_rows
  }
  puts [format "floorplan: %d rows of %d sites in the west column" $west_rows $sites]
}

# Pins
# A span along an edge is given in microns, or as a share of the edge from
# its west or south end
proc edge_span {edge low high unit} {
  if {$unit eq "um"} {
    return [list $low $high]
  }
  set length [expr {$edge in {left right} ? $::die_height : $::die_width}]
  return [list [expr {$low * $length}] [expr {$high * $length}]]
}

# Ports of a sequence: field by field, each field's bits most significant
# first, and the same bit of every port prefix side by side
proc interleaved_ports {prefixes fields} {
  set block [ord::get_db_block]
  set names {}
  foreach field $fields {
    set first [lindex $prefixes 0]$field
    set width 0
    while {[$block findBTerm "$first\[$width\]"] ne "NULL"} {
      incr width
    }
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
      lappend bits "\[$bit\]"
    }
    if {$width == 0} {
      set bits [list {}]
    }
    foreach bit $bits {
      foreach prefix $prefixes {
        set name $prefix$field$bit
        if {[$block findBTerm $name] eq "NULL"} {
          error "pin sequence: no port $name"
        }
        lappend names $name
      }
    }
  }

  # Every port of the prefixes has its place
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0 && $name ni $names} {
        error "pin sequence: port $name is in no field of $fields"
      }
    }
  }
  return $names
}

# Pins in sequence, from the north or west end of the span, spread evenly and
# taking the pin layers in turn. They are fixed, so place_pins leaves them.
if {![info exists pin_sequences]} {
  set pin_sequences {}
}
foreach sequence $pin_sequences {
  lassign $sequence edge low high prefixes fields unit
  lassign [edge_span $edge $low $high $unit] low high
  set names [interleaved_ports $prefixes $fields]
  set layers [expr {$edge in {left right} ? $pin_layers_horizontal : $pin_layers_vertical}]
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    switch $edge {
      left   {set location [list 0.0 [expr {$high - ($index + 0.5) * $step}]]}
      right  {set location [list $die_width [expr {$high - ($index + 0.5) * $step}]]}
      top    {set location [list [expr {$low + ($index + 0.5) * $step}] $die_height]}
      bottom {set location [list [expr {$low + ($index + 0.5) * $step}] 0.0]}
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %d pins in sequence on the %s edge, %.3f um apart" [llength $names] $edge $step]
}

# A level may have each sequence port face the partition pin that it is
# wired to: same layer and the same track, so that the wire runs straight
if {[info exists pins_face_blocks] && $pins_face_blocks} {
  set faced 0
  foreach sequence $pin_sequences {
    lassign $sequence edge low high prefixes fields unit
    foreach name [interleaved_ports $prefixes $fields] {
      set net [[$block findBTerm $name] getNet]
      set iterms [$net getITerms]
      if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
        error "pin sequence: port $name is not wired to one partition pin"
      }
      set iterm [lindex $iterms 0]
      set box [$iterm getBBox]
      set layer [[lindex [lindex [$iterm getGeometries] 0] 0] getName]
      if {$edge in {left right}} {
        set x [expr {$edge eq "left" ? 0.0 : $die_width}]
        set location [list $x [expr {double([$box yCenter]) / $dbu}]]
      } else {
        set y [expr {$edge eq "bottom" ? 0.0 : $die_height}]
        set location [list [expr {double([$box xCenter]) / $dbu}] $y]
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      incr faced
    }
  }
  puts "floorplan: $faced sequence pins face their partition pins"
}

# Other pins by edge and span
foreach region $pin_regions {
  lassign $region edge low high patterns unit
  set span [edge_span $edge $low $high $unit]
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge {*}$span]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# Scan flops: each plain flop becomes its scan twin, enable on scan_en
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq {}} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "floorplan: $swapped flops swapped to scan flops"

save_checkpoint 2_floorplan
