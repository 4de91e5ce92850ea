{
  "top": "inr_slice",
  "files": [
    "rtl/inr_clock_gate.sv",
    "rtl/inr_sram_256x128.sv",
    "rtl/inr_fp32_add.sv",
    "rtl/inr_scale_factor.sv",
    "rtl/inr_bf16_scale.sv",
    "rtl/inr_result_fifo.sv",
    "rtl/inr_drain_queue.sv",
    "rtl/inr_bank_arbiter.sv",
    "rtl/inr_credit_pacer.sv",
    "rtl/inr_slice_input_queue.sv",
    "rtl/inr_slice.sv"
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
      "rtl/inr_slot_entry.sv",
      "rtl/inr_slot_table.sv",
      "rtl/inr_slot_timer.sv",
      "rtl/inr_slot_open.sv",
      "rtl/inr_slot_match.sv",
      "rtl/inr_drain_seq.sv",
      "rtl/inr_slot_ctrl.sv",
      "rtl/inr_sync.sv",
      "rtl/inr_reset_sync.sv",
      "rtl/inr_reset_pipe.sv",
      "rtl/inr_ingress.sv",
      "rtl/inr_cmd_pipe.sv",
      "rtl/inr_req_queue.sv",
      "rtl/inr_egress.sv",
      "rtl/inr_event_queue.sv",
      "rtl/inr_apb_slave.sv",
      "rtl/inr_apb_regs.sv",
      "rtl/bodrum_inr.sv",
      "model/bodrum_inr_model.sv",
      "tb/bodrum_inr_tb_pkg.sv",
      "tb/bodrum_inr_tb.sv"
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
      "+test=numbers"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "model/bodrum_inr_model.sv",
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
