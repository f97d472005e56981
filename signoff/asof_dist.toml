include = "signoff/asof_dist.limits.toml"
design = "designs/asof_dist.json"

[files]
synth = "build/asof_dist/1_synth.v"
def = "build/asof_dist/6_final.def"
gds = "build/asof_dist/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asof_dist_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asof_dist_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
