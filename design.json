{
  "top": "ecs_slice",
  "files": [
    "rtl/ecs_sync.sv",
    "rtl/ecs_reset_sync.sv",
    "rtl/ecs_clock_gate.sv",
    "rtl/ecs_sram_1r1w.sv",
    "rtl/ecs_entry_state.sv",
    "rtl/ecs_err_responder.sv",
    "rtl/ecs_req_tracker.sv",
    "rtl/ecs_rsp_checker.sv",
    "rtl/ecs_port.sv",
    "rtl/ecs_ptr_return.sv",
    "rtl/ecs_epoch_timer.sv",
    "rtl/ecs_reg_bank.sv",
    "rtl/ecs_ring_node.sv",
    "rtl/ecs_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "ecs_slice_tb",
    "files": [
      "model/ecs_ref_model.sv",
      "tb/ecs_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=timeout",
      "+test=fence",
      "+test=backpressure",
      "+test=collide",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=after_reset",
      "+test=ring_regs",
      "+test=parity +sram_parity_fault=9",
      "+test=slots"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ecs_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_responses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
