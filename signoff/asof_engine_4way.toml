include = "signoff/asof_engine_4way.limits.toml"
design = "designs/asof_engine_4way.json"

[files]
synth = "build/4way/asof_engine/1_synth.v"
def = "build/4way/asof_engine/6_final.def"
gds = "build/4way/asof_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asof_engine_4way_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asof_engine_4way_shift.sdc"]

# Crossings between the register ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_regs.ack"]
reason = "the four-phase handshake: the ring side's req and the core side's ack each enter a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_flit"]
to = ["u_regs.access_address", "u_regs.access_data", "u_regs.access_write"]
reason = "the request flit is held in ring-side registers while req is high, and the core copies it only once its synchronized req has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_status"]
to = ["u_ring_node.response_flit"]
reason = "the response is held in core registers while ack is high, and the ring side captures it only once its synchronized ack has risen"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_core_state_sync.first_stage", "u_core_state_sync.second_stage"]
reason = "rst_n asserts the core reset synchronizer, and the ring side's copy of the core's reset state, at once and is released through their two stages"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
reason = "ring_rst_n asserts the ring reset synchronizer at once and is released through its two stages"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "each reset synchronizer's output is test_mode ? reset : second stage, which synthesis built as one OA222 with a consensus term that reads the raw reset; with test_mode low that output equals the second stage, so the raw reset reaches the other registers and the partitions' rst_n pins only through the synchronizer"

[[crossing]]
scheme = "static"
from = ["u_lane*.cfg_control_rdata"]
reason = "each lane's exclusive-compare read-back is tied low in the base revision (listed in the lane's own sign-off); the lane's timing view gives it no arc, so it reaches the read data as an unclocked input"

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
lef = "build/4way/asof_lane/views/asof_lane.lef"
gds = "build/4way/asof_lane/6_final.gds"
lib = { slow = "build/4way/asof_lane/views/asof_lane_slow.lib", fast = "build/4way/asof_lane/views/asof_lane_fast.lib", typical = "build/4way/asof_lane/views/asof_lane_typical.lib" }

[[macro]]
name = "asof_dist"
lef = "build/4way/asof_dist/views/asof_dist.lef"
gds = "build/4way/asof_dist/6_final.gds"
lib = { slow = "build/4way/asof_dist/views/asof_dist_slow.lib", fast = "build/4way/asof_dist/views/asof_dist_fast.lib", typical = "build/4way/asof_dist/views/asof_dist_typical.lib" }
