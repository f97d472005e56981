include = "signoff/asof_engine.limits.toml"
design = "designs/asof_engine.json"

[files]
synth = "build/asof_engine/1_synth.v"
def = "build/asof_engine/6_final.def"
gds = "build/asof_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asof_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asof_engine_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "asof_lane"
lef = "build/asof_lane/views/asof_lane.lef"
gds = "build/asof_lane/6_final.gds"
lib = { slow = "build/asof_lane/views/asof_lane_slow.lib", fast = "build/asof_lane/views/asof_lane_fast.lib", typical = "build/asof_lane/views/asof_lane_typical.lib" }

[[macro]]
name = "asof_dist"
lef = "build/asof_dist/views/asof_dist.lef"
gds = "build/asof_dist/6_final.gds"
lib = { slow = "build/asof_dist/views/asof_dist_slow.lib", fast = "build/asof_dist/views/asof_dist_fast.lib", typical = "build/asof_dist/views/asof_dist_typical.lib" }
