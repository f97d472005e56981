# Clock tree, then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] setup.tcl]
read_corner_libraries {SS FF}
read_db $build_dir/5_detail.odb
read_constraints
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Scan enable is left free in the flow, so that shift paths get hold repair
# too. Sign-off holds it by case analysis in each mode.
foreach port $free_test_ports {
  unset_case_analysis [get_ports $port]
}

# Each port that switches gets a buffer of its own
buffer_ports
detailed_placement

# Clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer $clock_wire_layer

# Tree
# The register files stay sinks of the one tree, which balances them with the
# registers. Hung on the finished tree instead, their buffers loaded its
# ungated branches and put those registers up to 85 ps late.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew

global_connect
detailed_placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
foreach port $free_test_ports {
  unset_case_analysis [get_ports $port]
}

estimate_parasitics -placement
write_report $build_dir/reports/5_cts_tree.txt {
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Repairs at both corners
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $early_hold_margin -setup_margin 0
detailed_placement
check_placement

save_checkpoint 5_cts

estimate_parasitics -placement
write_report $build_dir/reports/5_cts_timing.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
