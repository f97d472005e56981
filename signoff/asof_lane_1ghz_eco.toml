include = "signoff/asof_lane_1ghz.limits.toml"
design = "designs/asof_lane_1ghz_eco.json"

[vars]
build = "build/1ghz"                # the 1 GHz grade's build

[files]
synth = "$build/eco/asof_lane/1_synth.v"
def = "$build/eco/asof_lane/6_final.def"
gds = "$build/eco/asof_lane/6_final.gds"

# The exclusive-compare revision is an ECO on the frozen lane
[frozen]
start = "$build/asof_lane/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "compare_exclusive$_SDFFE_PP0P_",
  "u_exclusive_tie.u_cell",
  "_18888_", "_18888__4844", "_18889__4841", "_18945__4842", "_19102__4843",
  "_20872__4834", "_21124__4835", "_22055__4840", "_22145__4836", "_22670__4833",
  "_23102__4839", "_28546__4837", "_28546__4838",
]
reason = "the ECO adds the LANE_CONTROL bit 1 register on an existing clock leaf, and removes the tie cells that held compare_exclusive and its complement at each compare pin, with the inverter that the layout had tied off"

[[mode]]
name = "func"
sdc = ["constraints/asof_lane_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asof_lane_1ghz_shift.sdc"]

# Partition port budgets, derived in the specification (Floorplan, partition budgets): time
# outside the lane, from the mean clock arrival at its registers
[[timing.port]]
name = ["probe_*", "insert_*"]     # from the distributor's output registers across a channel
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cfg_tolerance*"]          # from top registers, changing 30 ps or more after the lane's clock
modes = ["func"]
input_ns = [0.030, 0.350]
output_ns = [0.0, 0.720]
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
input_ns = [0.045, 0.550]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]                       # register bus and reset from the top; results and events to the top
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.720]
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
