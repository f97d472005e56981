# Distributor, functional mode, 1 GHz grade
set period 1000
set scan_enable 0
set port_input 500
set port_output 500
set to_partition 680
set from_top 350
set to_top 720
source [file join [file dirname [info script]] asof_dist_common.sdc]

# Reset from the top's synchronizer, with a budget of its own: the top's share of the one-cycle
# assertion bound is 330 ps to this pin, and the release changes at least 30 ps after the
# distributor's clock
set reset_input [get_ports rst_n]
set_input_delay {*}$outside -max 330 $reset_input
set_input_delay {*}$outside -min 30 $reset_input
