{
  "top": "goshawk_mfb",
  "files": [
    "rtl/goshawk_sync.v",
    "rtl/goshawk_clock_gate.v",
    "rtl/goshawk_sram_64x256.v",
    "rtl/goshawk_sram_256x256.v",
    "rtl/goshawk_sram_256x128.v",
    "rtl/goshawk_input_stage.v",
    "rtl/goshawk_history_path.v",
    "rtl/goshawk_lane.v",
    "rtl/goshawk_tap_control.v",
    "rtl/goshawk_mem_arbiter.v",
    "rtl/goshawk_init_sweep.v",
    "rtl/goshawk_stats.v",
    "rtl/goshawk_solver_multiplier.v",
    "rtl/goshawk_solver_divider.v",
    "rtl/goshawk_solver.v",
    "rtl/goshawk_ring_node.v",
    "rtl/goshawk_cmd_exec.v",
    "rtl/goshawk_mfb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "goshawk_mfb_tb",
    "files": [
      "tb/goshawk_mfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=ring",
      "+test=short_frames",
      "+test=tap_writes",
      "+test=solver_limits",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=handshake_reset",
      "+test=both_resets",
      "+test=reload_solver"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/goshawk_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
