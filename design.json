{
  "top": "gavial_dcls",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/reset_mux.v",
    "rtl/clock_reset.v",
    "rtl/secded_encode.v",
    "rtl/secded_decode.v",
    "rtl/sram_2p_64x64.v",
    "rtl/sram_sp_256x64.v",
    "rtl/instr_buffer.v",
    "rtl/div_stack.v",
    "rtl/scoreboard.v",
    "rtl/issue_select.v",
    "rtl/issue_stage.v",
    "rtl/mbist_engine.v",
    "rtl/sched_copy.v",
    "rtl/input_stage.v",
    "rtl/east_delay.v",
    "rtl/lockstep_compare.v",
    "rtl/ring_node.v",
    "rtl/gavial_dcls.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "gavial_dcls_tb",
    "files": [
      "macros/fakeregfile_64x64.v",
      "macros/fakeram_256x64.v",
      "model/gavial_model.sv",
      "tb/gavial_bench_pkg.sv",
      "tb/gavial_dcls_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus",
      "+test=latency",
      "+test=fault_clear",
      "+test=ecc",
      "+test=diverge",
      "+test=stack_limits",
      "+test=hazards",
      "+test=backpressure",
      "+test=core_reset:core_reset_mask",
      "+test=ring_reset:ring_status",
      "+test=bist",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gavial_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_mips",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Exploring the Design Space of SPMD Divergence Management on Data-Parallel Architectures",
      "Hybrid CPU-GPU cores for heterogeneous multi-core processors"
    ]
  }
}
