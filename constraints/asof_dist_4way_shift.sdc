# Distributor of the four-way derivative, shift mode: the 900 MHz constraints with the derivative's reset minimum
source [file join [file dirname [info script]] asof_dist_shift.sdc]

# Reset: the functional minimum of the derivative, as in the 900 MHz grade
set_input_delay {*}$outside -min 20 [get_ports rst_n]
