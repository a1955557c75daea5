{
  "top": "scd",
  "files": [
    "rtl/scd_sync2.sv",
    "rtl/scd_reset_sync.sv",
    "rtl/scd_clock_gate.sv",
    "rtl/scd_ram_128x64.sv",
    "rtl/scd_ram_256x32.sv",
    "rtl/scd_ram_64x256.sv",
    "rtl/scd_branch_clamp.sv",
    "rtl/scd_branch_metric.sv",
    "rtl/scd_forward_recursion.sv",
    "rtl/scd_backward_recursion.sv",
    "rtl/scd_soft_output.sv",
    "rtl/scd_pass_state.sv",
    "rtl/scd_lane_control.sv",
    "rtl/scd_seed_sender.sv",
    "rtl/scd_seed_receiver.sv",
    "rtl/scd_edge_store_control.sv",
    "rtl/scd_input_buffer_control.sv",
    "rtl/scd_output_reorder.sv",
    "rtl/scd_engine.sv",
    "rtl/scd_scheduler.sv",
    "rtl/scd_regport.sv",
    "rtl/scd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_reg",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scd_tb",
    "files": [
      "tb/scd_model.sv",
      "tb/scd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=arithmetic",
      "+test=framing",
      "+test=seeds",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=registers",
      "+test=counters",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/scd_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/scd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trellis_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
