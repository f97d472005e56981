# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 3_pdn

global_placement -timing_driven -routability_driven -density $place_density -random_seed 1

# A placement that fails a gate is never saved, so make runs it again
source [file join [file dirname [info script]] gates.tcl]

save_checkpoint 4_place
