{
  "top": "ecs_slice",
  "files": [
    "build/eco/src/rtl/ecs_sync.sv",
    "build/eco/src/rtl/ecs_reset_sync.sv",
    "build/eco/src/rtl/ecs_clock_gate.sv",
    "build/eco/src/rtl/ecs_sram_1r1w.sv",
    "build/eco/src/rtl/ecs_entry_state.sv",
    "build/eco/src/rtl/ecs_err_responder.sv",
    "build/eco/src/rtl/ecs_req_tracker.sv",
    "build/eco/src/rtl/ecs_rsp_checker.sv",
    "build/eco/src/rtl/ecs_port.sv",
    "build/eco/src/rtl/ecs_ptr_return.sv",
    "build/eco/src/rtl/ecs_epoch_timer.sv",
    "build/eco/src/rtl/ecs_reg_bank.sv",
    "build/eco/src/rtl/ecs_ring_node.sv",
    "build/eco/src/rtl/ecs_slice.sv"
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
      "build/eco/src/model/ecs_ref_model.sv",
      "build/eco/src/tb/ecs_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors +stale",
      "+test=timeout +stale",
      "+test=fence +stale",
      "+test=backpressure",
      "+test=collide +stale",
      "+test=reset_core +stale",
      "+test=reset_ring +stale",
      "+test=after_reset",
      "+test=ring_regs +stale",
      "+test=parity +sram_parity_fault=9 +stale",
      "+test=slots"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/ecs_ref_model.sv",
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
