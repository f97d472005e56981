# Detailed placement with design and setup repair on placement parasitics

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 4_stitch

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
check_placement

save_checkpoint 5_detail

# Reports: timing at the slow corner and the global route estimate
estimate_parasitics -placement
write_report $build_dir/reports/5_detail_timing.txt {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  report_cell_usage
}
write_report $build_dir/reports/5_detail_route_estimate.txt {
  global_route -congestion_report_file $build_dir/reports/5_detail_congestion.rpt -allow_congestion -verbose
  report_wire_length -summary
}
