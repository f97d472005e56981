# Pictures of each stage's DEF, drawn by OpenROAD with an offscreen display

source [file join [file dirname [info script]] setup.tcl]
read_physical

set image_dir $build_dir/images
file mkdir $image_dir
set first 1
foreach stage {2_floorplan 3_pdn 4_place 5_detail} {
  if {![file exists $build_dir/$stage.def]} continue
  if {$first} {
    read_def $build_dir/$stage.def
    set first 0
  } else {
    read_def -incremental $build_dir/$stage.def
  }
  save_image -resolution 0.05 $image_dir/$stage.png
}
