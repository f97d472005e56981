# Top of the four-way derivative, functional mode: the 900 MHz constraints
source [file join [file dirname [info script]] asof_engine_func.sdc]
