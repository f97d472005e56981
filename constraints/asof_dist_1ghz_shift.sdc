# Distributor, scan shift mode, 1 GHz grade: shift runs at 100 MHz in both grades
source [file join [file dirname [info script]] asof_dist_shift.sdc]

# Reset: the earliest change at this pin in shift mode comes from the same
# synchronizer and spine as in the functional mode, so the functional
# minimum holds here too (flat timing checks it in both modes)
set_input_delay {*}$outside -min 30 [get_ports rst_n]
