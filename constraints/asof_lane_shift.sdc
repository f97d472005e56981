# Lane, scan shift mode: the tester owns 30% of the period at every port
set period 10000
set scan_enable 1
set from_distributor 3000
set from_top 3000
set tolerance_hold 30
set to_top 3000
source [file join [file dirname [info script]] asof_lane_common.sdc]
