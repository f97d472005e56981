{
  "top": "asof_lane",
  "files": [
    "build/1ghz/eco/src/rtl/asof_clock_gate.sv",
    "build/1ghz/eco/src/rtl/asof_dir_ram.sv",
    "build/1ghz/eco/src/rtl/asof_run_ram.sv",
    "build/1ghz/eco/src/rtl/asof_lane_head_array.sv",
    "build/1ghz/eco/src/rtl/asof_lane_directory.sv",
    "build/1ghz/eco/src/rtl/asof_lane_run_memory.sv",
    "build/1ghz/eco/src/rtl/asof_lane_insert_loop.sv",
    "build/1ghz/eco/src/rtl/asof_lane_probe_lookup.sv",
    "build/1ghz/eco/src/rtl/asof_lane_entry_search.sv",
    "build/1ghz/eco/src/rtl/asof_lane_result.sv",
    "build/1ghz/eco/src/rtl/asof_lane.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/1ghz/eco/src/rtl/asof_sync.sv",
      "build/1ghz/eco/src/rtl/asof_reset_sync.sv",
      "build/1ghz/eco/src/rtl/asof_dist_port.sv",
      "build/1ghz/eco/src/rtl/asof_dist_crossbar.sv",
      "build/1ghz/eco/src/rtl/asof_dist.sv",
      "build/1ghz/eco/src/rtl/asof_result_xbar.sv",
      "build/1ghz/eco/src/rtl/asof_counters.sv",
      "build/1ghz/eco/src/rtl/asof_regs.sv",
      "build/1ghz/eco/src/rtl/asof_ring_node.sv",
      "build/1ghz/eco/src/rtl/asof_engine.sv",
      "build/1ghz/eco/src/tb/asof_tb_pkg.sv",
      "build/1ghz/eco/src/tb/asof_ref_model.sv",
      "build/1ghz/eco/src/tb/asof_tb_stimulus.sv",
      "build/1ghz/eco/src/tb/asof_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.0",
      "+test=directed +seed=2 +period_ns=1.0",
      "+test=random +seed=3 +period_ns=1.0",
      "+test=random +seed=4 +period_ns=1.0",
      "+test=registers +seed=5 +period_ns=1.0",
      "+test=ring +seed=6 +period_ns=1.0",
      "+test=core_reset +seed=7 +period_ns=1.0",
      "+test=ring_reset +seed=8 +period_ns=1.0",
      "+test=both_reset +seed=9 +period_ns=1.0",
      "+test=exclusive +seed=10 +period_ns=1.0",
      "+test=drain +seed=11 +period_ns=1.0"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/asof_lane_1ghz.cfg.tcl",
    "sdc": [
      "constraints/asof_lane_1ghz_func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "build/1ghz/eco/src/tb/asof_ref_model.sv",
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
