# Distributor of the four-way derivative, shift mode: the 900 MHz constraints
source [file join [file dirname [info script]] asof_dist_shift.sdc]
