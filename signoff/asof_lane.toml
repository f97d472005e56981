include = "signoff/asof_lane.limits.toml"
design = "designs/asof_lane.json"

[files]
synth = "build/asof_lane/1_synth.v"
def = "build/asof_lane/6_final.def"
gds = "build/asof_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asof_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asof_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
