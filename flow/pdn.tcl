# Power grid: rails, straps and the macros' own pins

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $pdn_connects {
  lassign $connect layers cut_pitch
  if {$cut_pitch eq {}} {
    add_pdn_connect -grid core -layers $layers
  } else {
    add_pdn_connect -grid core -layers $layers -cut_pitch $cut_pitch
  }
}

# Macros and partitions: the straps above cross their supply pins
foreach macro_grid $pdn_macro_grids {
  lassign $macro_grid name cells layers cut_pitch
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $pdn_macro_halo
  if {$cut_pitch eq {}} {
    add_pdn_connect -grid $name -layers $layers
  } else {
    add_pdn_connect -grid $name -layers $layers -cut_pitch $cut_pitch
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 3_pdn
