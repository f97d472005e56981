# Distributor, functional mode
set period 1111
set scan_enable 0
set port_input 550
set port_output 550
set to_partition 831
set from_top 350
set to_top 831
source [file join [file dirname [info script]] asof_dist_common.sdc]
