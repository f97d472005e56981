# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 3_pdn

# Cells swell under crowded routes unless the level turns that off
set routability_option -routability_driven
if {[info exists place_routability] && !$place_routability} {
  set routability_option -skip_routability
}
global_placement -timing_driven $routability_option -density $place_density -random_seed 1

# A placement that fails a gate is never saved, so make runs it again
source [file join [file dirname [info script]] gates.tcl]

save_checkpoint 4_place
