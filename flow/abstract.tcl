# Partition views for the top: abstract LEF and a timing model of one corner

source [file join [file dirname [info script]] setup.tcl]

# One corner a session, so that no view takes another corner's delays
set corner $::env(ABSTRACT_CORNER)
read_libraries $corner
read_db $build_dir/5_detail.odb

# The views count from the port, so the constraints' driving cells stay out
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_of_constraints set_driving_cell

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build_dir/$level.$corner.lib
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
