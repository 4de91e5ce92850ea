{
  "top": "inr_slice",
  "files": [
    "build/eco/drain_priority/src/rtl/inr_clock_gate.sv",
    "build/eco/drain_priority/src/rtl/inr_sram_256x128.sv",
    "build/eco/drain_priority/src/rtl/inr_fp32_add.sv",
    "build/eco/drain_priority/src/rtl/inr_scale_factor.sv",
    "build/eco/drain_priority/src/rtl/inr_bf16_scale.sv",
    "build/eco/drain_priority/src/rtl/inr_result_fifo.sv",
    "build/eco/drain_priority/src/rtl/inr_drain_queue.sv",
    "build/eco/drain_priority/src/rtl/inr_bank_arbiter.sv",
    "build/eco/drain_priority/src/rtl/inr_credit_pacer.sv",
    "build/eco/drain_priority/src/rtl/inr_slice_input_queue.sv",
    "build/eco/drain_priority/src/rtl/inr_slice.sv"
  ],
  "inc": [],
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
    "top": "bodrum_inr_tb",
    "files": [
      "build/eco/drain_priority/src/rtl/inr_slot_entry.sv",
      "build/eco/drain_priority/src/rtl/inr_slot_table.sv",
      "build/eco/drain_priority/src/rtl/inr_slot_timer.sv",
      "build/eco/drain_priority/src/rtl/inr_slot_open.sv",
      "build/eco/drain_priority/src/rtl/inr_slot_match.sv",
      "build/eco/drain_priority/src/rtl/inr_drain_seq.sv",
      "build/eco/drain_priority/src/rtl/inr_slot_ctrl.sv",
      "build/eco/drain_priority/src/rtl/inr_sync.sv",
      "build/eco/drain_priority/src/rtl/inr_reset_sync.sv",
      "build/eco/drain_priority/src/rtl/inr_reset_pipe.sv",
      "build/eco/drain_priority/src/rtl/inr_ingress.sv",
      "build/eco/drain_priority/src/rtl/inr_cmd_pipe.sv",
      "build/eco/drain_priority/src/rtl/inr_req_queue.sv",
      "build/eco/drain_priority/src/rtl/inr_egress.sv",
      "build/eco/drain_priority/src/rtl/inr_event_queue.sv",
      "build/eco/drain_priority/src/rtl/inr_apb_slave.sv",
      "build/eco/drain_priority/src/rtl/inr_apb_regs.sv",
      "build/eco/drain_priority/src/rtl/bodrum_inr.sv",
      "build/eco/drain_priority/src/model/bodrum_inr_model.sv",
      "build/eco/drain_priority/src/tb/bodrum_inr_tb_pkg.sv",
      "build/eco/drain_priority/src/tb/bodrum_inr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fullrate_dr1",
      "+test=partial",
      "+test=drops_framing",
      "+test=recurrence_dr3_sr4",
      "+test=backpressure_dr4_dr5",
      "+test=slots_dr7_dr11",
      "+test=apb",
      "+test=resets_dr6",
      "+test=numbers",
      "+test=drain_priority"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/drain_priority/src/model/bodrum_inr_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/inr_slice.tcl",
    "sdc": [
      "constraints/inr_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eight_peer_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
