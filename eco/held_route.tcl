# Metal-only ECO, scratch session: the changed nets routed around all other wiring

source [file join [file dirname [info script]] .. flow setup.tcl]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports
set start [clock milliseconds]

# The patched layout
read_libraries SS
read_physical
read_def $eco_dir/patched.def
read_constraints
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

set block [ord::get_db_block]

# Nets to route: those of the patch's list that still join two pins or more,
# and any other net of two pins or more that has no wiring
set listed {}
if {[file exists $eco_dir/changed_nets.txt]} {
  set channel [open $eco_dir/changed_nets.txt]
  foreach name [split [string trim [read $channel]] \n] {
    if {[$block findNet $name] eq "NULL"} {
      error "changed net $name is not in $eco_dir/patched.def"
    }
    lappend listed $name
  }
  close $channel
}
set changed {}
set unlisted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set name [$net getName]
  if {$name in $listed} {
    lappend changed $name
  } elseif {[$net getWire] eq "NULL"} {
    lappend changed $name
    incr unlisted
  }
}
puts "held route: [llength $changed] nets to route, $unlisted of them unwired and not in the list"
if {[llength $changed] == 0} {
  error "no net to route in $eco_dir/patched.def"
}

# Every other net's wire, vias and patches included, as special wires. The
# router moves the regular wires that it finds to make way, FIXED and
# dont_touch ones too, and only special wires stay put. This session is
# thrown away afterwards: eco/splice_routes.tcl takes the changed nets from
# its DEF.
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[$net getName] in $changed} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} continue
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach_wire_shape $wire $shape {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held route: $held nets held as special wires"

# Changed nets keep twice the spacing on the clock's layers where the grade
# asks for it. Held clock wires keep their place but lose the clock rule's
# double spacing as special wires, and a changed net routed at minimum spacing
# beside a lane's clock root added 6 fF to it. On M2 and M3 the rule only
# crowds the pins: with it there, a net of ten pins carried 59 fF instead of
# 34 and broke the slew limit.
if {$eco_clock_spacing} {
  set clock_layers M4:$top_routing_layer
  create_ndr -name eco_spacing -spacing "$clock_layers *2" -width "$clock_layers *1"
  foreach name $changed {
    assign_ndr -ndr eco_spacing -net $name
  }
}

# Global route with the flow's capacity adjustments
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $eco_dir/reports/held_route_congestion.rpt -verbose

# Detailed route. Antennas must be cured by metal alone here, because
# diodes or repeaters would change the base layers (the kit has no diode
# cell either); the router's option for that comes from the environment.
# A call that stops with violations left goes on from its wires in the next.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route {*}$::env(ECO_ROUTE_OPTIONS) -output_drc $eco_dir/reports/held_route_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "held route: detailed route call $call, $violations routing violations"
  if {$violations == 0} break
}
set antenna_faults [check_antennas -report_file $eco_dir/reports/held_route_antennas.rpt]

set unrouted {}
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts [format "held route: %d nets routed, %d routing violations, %d antenna violations, %.1f s" \
  [llength $changed] $violations $antenna_faults [expr {([clock milliseconds] - $start) / 1000.0}]]
if {[llength $unrouted] > 0} {
  error "nets without wiring after detailed route: $unrouted"
}
if {$violations > 0 || $antenna_faults > 0} {
  error "the changed nets did not route clean: see $eco_dir/reports/held_route_drc.rpt"
}

# The nets routed here, and every net that the patch rewired, routed or not
set channel [open $eco_dir/routed_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
set channel [open $eco_dir/rewired_nets.txt w]
puts $channel [join [lsort -unique [concat $listed $changed]] \n]
close $channel
# The rule stays in this session: the base DEF has none, so its taper marks
# would stop the splice
if {$eco_clock_spacing} {
  foreach name $changed {
    [$block findNet $name] setNonDefaultRule NULL
  }
}
write_def $eco_dir/held_route.def
if {$eco_clock_spacing} {
  set channel [open $eco_dir/held_route.def]
  set text [read $channel]
  close $channel
  set tapers [regsub -all { TAPERRULE eco_spacing } $text " " text]
  set channel [open $eco_dir/held_route.def w]
  puts -nonewline $channel $text
  close $channel
  puts "held route: $tapers taper marks of the spacing rule taken out"
}
