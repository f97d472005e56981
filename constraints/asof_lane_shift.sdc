# Lane, scan shift mode: the tester owns 30% of the period at every port
set period 10000
set scan_enable 1
set from_distributor 3000
set from_top 3000
set tolerance_hold 30
set to_top 3000
source [file join [file dirname [info script]] asof_lane_common.sdc]

# Reset: the earliest change at this pin in shift mode comes from the same
# synchronizer and spine as in the functional mode, so the functional
# minimum holds here too (flat timing checks it in both modes)
set_input_delay {*}$outside -min 30 [get_ports rst_n]
