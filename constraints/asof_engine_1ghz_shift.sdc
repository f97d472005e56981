# Engine top, scan shift mode, 1 GHz grade: shift runs at 100 MHz in both grades
source [file join [file dirname [info script]] asof_engine_shift.sdc]
