# Lane, functional mode, 1 GHz grade
set period 1000
set scan_enable 0
set from_distributor 400
set from_top 350
set tolerance_hold 30
set to_top 720
source [file join [file dirname [info script]] asof_lane_common.sdc]
