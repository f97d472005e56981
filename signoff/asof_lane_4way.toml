include = "signoff/asof_lane_4way.limits.toml"
design = "designs/asof_lane_4way.json"

[files]
synth = "build/4way/asof_lane/1_synth.v"
def = "build/4way/asof_lane/6_final.def"
gds = "build/4way/asof_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asof_lane_4way_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asof_lane_4way_shift.sdc"]

# Partition port budgets, derived in the specification (Floorplan, partition budgets): time
# outside the lane, from the mean clock arrival at its registers
[[timing.port]]
name = ["probe_*", "insert_*"]     # from the distributor's output registers across a channel
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.831]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cfg_tolerance*"]          # from top registers, changing 30 ps or more after the lane's clock
modes = ["func"]
input_ns = [0.030, 0.350]
output_ns = [0.0, 0.831]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cfg_tolerance*"]
modes = ["shift"]
input_pct = [0.3, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n"]                   # from the top's reset synchronizer, its share of the one-cycle bound
modes = ["func"]
input_ns = [0.030, 0.550]
output_ns = [0.0, 0.831]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]                       # register bus and reset from the top; results and events to the top
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.831]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n"]                   # the functional minimum, which flat timing checks in both modes
modes = ["shift"]
input_pct = [0.3, 30.0]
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

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[allow]]
what = "constant_output"
names = ["cfg_control_rdata"]
reason = "the exclusive-compare bit reads back its tie cell until the pending revision adds its register"

[[allow]]
what = "unread_input"
names = ["cfg_control_we", "cfg_control_wdata"]
reason = "the write strobe and data of the exclusive-compare bit, which only the pending revision's register reads"
