# Picture of one stage's DEF, drawn by OpenROAD with an offscreen display

source [file join [file dirname [info script]] setup.tcl]
read_physical

# One stage a session: a DEF read over another keeps neither its new cells nor its wires
set stage $::env(STAGE)
set image_dir $build_dir/images
file mkdir $image_dir
read_def $build_dir/$stage.def
save_image -resolution 0.05 $image_dir/$stage.png
