# Distributor, functional mode, 1 GHz grade
set period 1000
set scan_enable 0
set port_input 500
set port_output 500
set to_partition 720
set from_top 350
set to_top 720
source [file join [file dirname [info script]] asof_dist_common.sdc]
