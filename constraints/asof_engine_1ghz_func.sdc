# Engine top, functional mode, 1 GHz grade
set core_period 1000
set ring_period 5000
set scan_enable 0
set test_mode 0
set west_budget 450
set east_budget 401
set ring_budget 2250
set other_input_budget 450
set other_output_budget 401
set reset_bound 1000
set ring_reset_bound 5000
set crossing_bound 1000
source [file join [file dirname [info script]] asof_engine_common.sdc]

# The partitions' reset budgets: of the one-cycle assertion bound, the top's
# part ends at each partition's rst_n pin within the partition's budget
set_max_delay 550 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_lane0/rst_n u_lane1/rst_n u_lane2/rst_n u_lane3/rst_n}]
set_max_delay 330 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_dist/rst_n]
