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

