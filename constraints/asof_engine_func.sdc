# Engine top, functional mode
set core_period 1111
set ring_period 5000
set scan_enable 0
set test_mode 0
set west_budget 500
set east_budget 445
set ring_budget 2250
set other_input_budget 500
set other_output_budget 445
set reset_bound 1111
set ring_reset_bound 5000
set crossing_bound 1111
source [file join [file dirname [info script]] asof_engine_common.sdc]
