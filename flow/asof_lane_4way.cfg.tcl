# Lane partition, four-way derivative: settings that differ from the 900 MHz grade

# floorplan
# The outline of the first floorplan, from the measured area at the height
# of the next lane pitch up (specification, Four-way derivative), kept so
# that a later synthesis does not move it by a site
set kept_die_width 167.238
set die_height 74.52

# Macro columns from west to east. The insert loop's zone is faced from both
# sides by the insert copy: the first column is mirrored, so that its pins
# face east into the zone, and holds macros 0 to 3, the second macros 4 to 7.
# Together they carry every key bit. Macro 8 holds the upper half of way 3's
# boundary, which only the write data reads, so it stands behind, south in
# the last column. North in the third column it left only the 6 um band
# between full stacks in two columns side by side, and detailed routing
# could not take the wires from the loop zone east over them (run 036).
# The probe copy and the run memory keep the three-way plan: probe copy
# along the north, run memory along the south.
set macro_columns {
  {{insert_dir insert_dir} {insert_dir insert_dir}}
  {{insert_dir insert_dir} {insert_dir insert_dir}}
  {probe_dir  run_bank0}
  {probe_dir  run_bank1}
  {probe_dir  run_bank0}
  {probe_dir  run_bank1}
  {probe_dir  run_bank0}
  {probe_dir  run_bank1}
  {probe_dir  run_bank0}
  {probe_dir  run_bank1}
  {probe_dir  insert_dir}
}
set macro_west_zone 2.0
set macro_mirrored_columns {0}
set macro_zones_after {0 27.0}

# The floorplan check lets this group alone turn east to west
set mirrored_macro_pattern {u_insert_directory.g_macro\[[0-3]\]*}
