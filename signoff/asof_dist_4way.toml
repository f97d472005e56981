include = "signoff/asof_dist_4way.limits.toml"
design = "designs/asof_dist_4way.json"

[files]
synth = "build/4way/asof_dist/1_synth.v"
def = "build/4way/asof_dist/6_final.def"
gds = "build/4way/asof_dist/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asof_dist_4way_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asof_dist_4way_shift.sdc"]

# Partition port budgets, derived in the specification (Floorplan, partition budgets): time
# outside the distributor, from the mean clock arrival at its registers
[[timing.port]]
name = ["probe*", "insert*"]       # west ports: 500 ps outside the engine and 50 ps from its pins
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["lane*"]                   # to the lanes' input registers across a channel: 100 ps channel and tree offset, 681 ps in the lane
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.781]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n"]                   # from the top's reset synchronizer, its share of the one-cycle bound
modes = ["func"]
input_ns = [0.020, 0.410]
output_ns = [0.0, 0.831]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]                       # register bus and reset from the top; events and idle to the top
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.831]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n"]                   # the functional minimum, which flat timing checks in both modes
modes = ["shift"]
input_pct = [0.2, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The engine's bench, which tests the distributor where it stands, needs the lanes' register files
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
