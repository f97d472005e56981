# Lane of the four-way derivative, shift mode: the 900 MHz constraints
source [file join [file dirname [info script]] asof_lane_shift.sdc]
