{
  "top": "asof_lane",
  "files": [
    "build/eco/src/rtl/asof_clock_gate.sv",
    "build/eco/src/rtl/asof_dir_ram.sv",
    "build/eco/src/rtl/asof_run_ram.sv",
    "build/eco/src/rtl/asof_lane_head_array.sv",
    "build/eco/src/rtl/asof_lane_directory.sv",
    "build/eco/src/rtl/asof_lane_run_memory.sv",
    "build/eco/src/rtl/asof_lane_insert_loop.sv",
    "build/eco/src/rtl/asof_lane_probe_lookup.sv",
    "build/eco/src/rtl/asof_lane_entry_search.sv",
    "build/eco/src/rtl/asof_lane_result.sv",
    "build/eco/src/rtl/asof_lane.sv"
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
      "build/eco/src/rtl/asof_sync.sv",
      "build/eco/src/rtl/asof_reset_sync.sv",
      "build/eco/src/rtl/asof_dist_port.sv",
      "build/eco/src/rtl/asof_dist_crossbar.sv",
      "build/eco/src/rtl/asof_dist.sv",
      "build/eco/src/rtl/asof_result_xbar.sv",
      "build/eco/src/rtl/asof_counters.sv",
      "build/eco/src/rtl/asof_regs.sv",
      "build/eco/src/rtl/asof_ring_node.sv",
      "build/eco/src/rtl/asof_engine.sv",
      "build/eco/src/tb/asof_tb_pkg.sv",
      "build/eco/src/tb/asof_ref_model.sv",
      "build/eco/src/tb/asof_tb_stimulus.sv",
      "build/eco/src/tb/asof_tb.sv"
    ],
    "inc": [],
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
      "+test=exclusive +seed=10",
      "+test=drain +seed=11"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/asof_lane.cfg.tcl",
    "sdc": [
      "constraints/asof_lane_func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/asof_ref_model.sv",
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
