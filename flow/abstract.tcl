# Partition views for the top, from the routed partition: abstract LEF and a timing model of one corner

source [file join [file dirname [info script]] setup.tcl]

# One corner a session, so that no view takes another corner's delays
set corner $::env(ABSTRACT_CORNER)
read_libraries $corner
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# The views count from the port, so the constraints' driving cells stay out:
# a driving cell would be counted into every arc of the model
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_of_constraints set_driving_cell
set_propagated_clock [all_clocks]

# Scan enable stays free, as in the flow, so that the model keeps the scan
# ports' checks beside the functional ones
foreach port $free_test_ports {
  unset_case_analysis [get_ports $port]
}

set view_dir $build_dir/views
file mkdir $view_dir
set role [dict get $corner_roles $corner]
write_timing_model -library_name ${level}_$role $view_dir/${level}_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
