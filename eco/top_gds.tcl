# The top's final layout with the exclusive-compare lane inside: the top's own
# database is the base's, so only the GDS merge changes

source [file join [file dirname [info script]] .. flow setup.tcl]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

read_db $build_dir/6_final.odb
set cell_gds $::env(CELL_GDS)
lappend cell_gds $::env(ECO_LANE_GDS)
foreach block $partition_levels {
  if {$block ne "asof_lane"} {
    lappend cell_gds [file dirname $build_dir]/$block/6_final.gds
  }
}
write_layout_gds $::env(LAYOUT_TECH) $cell_gds {^fakeregfile_.*} $eco_dir/6_final.gds
