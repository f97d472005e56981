# Engine top, scan shift mode: the tester owns 30% of the period at every port
set core_period 10000
set ring_period 10000
set scan_enable 1
set test_mode 1
set west_budget 3000
set east_budget 3000
set ring_budget 3000
set other_input_budget 3000
set other_output_budget 3000
# In test mode the resets bypass the synchronizers and are driven by the tester like any input
set reset_bound ""
set ring_reset_bound ""
set crossing_bound 10000
source [file join [file dirname [info script]] asof_engine_common.sdc]
