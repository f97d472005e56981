# Power grid: rails, straps and the macros' own pins

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid straps} {
  foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}

proc add_connects {grid connects} {
  foreach connect $connects {
    lassign $connect layers cut_pitch
    if {$cut_pitch eq {}} {
      add_pdn_connect -grid $grid -layers $layers
    } else {
      add_pdn_connect -grid $grid -layers $layers -cut_pitch $cut_pitch
    }
  }
}

# Strap pairs centred on placed partitions
# A level may centre a pair of straps, VSS then VDD, on the middle of the
# instances of a master: a pitch repeats the pair across the core from there,
# and 0 draws that pair alone. The offset is the VSS strap's centre line
# from the core's edge.
if {[info exists pdn_centred_straps]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr {double([$core xMin]) / $dbu}]
  foreach strap $pdn_centred_straps {
    lassign $strap layer width spacing pitch master_name
    set lows {}
    set highs {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend lows [[$inst getBBox] xMin]
        lappend highs [[$inst getBBox] xMax]
      }
    }
    if {![llength $lows]} {
      error "pdn: no instance of $master_name to centre $layer straps on"
    }
    set middle [expr {([tcl::mathfunc::min {*}$lows] + [tcl::mathfunc::max {*}$highs]) / 2.0 / $dbu}]
    set offset [expr {$middle - $core_lx - ($width + $spacing) / 2.0}]
    if {$pitch > 0} {
      set offset [expr {fmod($offset, $pitch)}]
    } else {
      set pitch [expr {double([$core dx]) / $dbu}]
    }
    set offset [expr {round($offset * $dbu) / double($dbu)}]
    lappend pdn_straps [list $layer $width $spacing $pitch $offset]
    puts [format "pdn: %s pair centred on %s at x %.3f um, offset %.3f um" $layer $master_name $middle $offset]
  }
}

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_straps core $pdn_straps
add_connects core $pdn_connects

# Macros and partitions: the straps above cross their supply pins. A level
# may give a macro grid straps of its own over the macros, and the
# connections from them up to the core grid.
if {![info exists pdn_macro_straps]} {
  set pdn_macro_straps {}
}
foreach macro_grid $pdn_macro_grids {
  lassign $macro_grid name cells layers cut_pitch
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $pdn_macro_halo
  add_connects $name [list [list $layers $cut_pitch]]
  if {[dict exists $pdn_macro_straps $name]} {
    lassign [dict get $pdn_macro_straps $name] straps connects
    add_straps $name $straps
    add_connects $name $connects
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 3_pdn
