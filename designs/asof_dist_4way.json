{
  "top": "asof_dist",
  "files": [
    "rtl/asof_clock_gate.sv",
    "rtl/asof_dist_port.sv",
    "rtl/asof_dist_crossbar.sv",
    "rtl/asof_dist.sv"
  ],
  "defines": [
    "ASOF_WAYS=4"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "asof_tb",
    "files": [
      "rtl/asof_tie_low.sv",
      "rtl/asof_dir_ram.sv",
      "rtl/asof_run_ram.sv",
      "rtl/asof_sync.sv",
      "rtl/asof_reset_sync.sv",
      "rtl/asof_lane_head_array.sv",
      "rtl/asof_lane_directory.sv",
      "rtl/asof_lane_run_memory.sv",
      "rtl/asof_lane_insert_loop.sv",
      "rtl/asof_lane_probe_lookup.sv",
      "rtl/asof_lane_entry_search.sv",
      "rtl/asof_lane_result.sv",
      "rtl/asof_lane.sv",
      "rtl/asof_result_xbar.sv",
      "rtl/asof_counters.sv",
      "rtl/asof_regs.sv",
      "rtl/asof_ring_node.sv",
      "rtl/asof_engine.sv",
      "build/4way/src/tb/asof_tb_pkg.sv",
      "build/4way/src/tb/asof_ref_model.sv",
      "build/4way/src/tb/asof_tb_stimulus.sv",
      "build/4way/src/tb/asof_tb.sv"
    ],
    "inc": [],
    "defines": [
      "ASOF_WAYS=4"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=registers +seed=5",
      "+test=ring +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=both_reset +seed=9",
      "+test=drain +seed=11"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_dist"
  },
  "macros": [],
  "flow": {
    "config": "flow/asof_dist_4way.cfg.tcl",
    "sdc": [
      "constraints/asof_dist_4way_func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "build/4way/src/tb/asof_ref_model.sv",
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}