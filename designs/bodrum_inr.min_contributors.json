{
  "top": "bodrum_inr",
  "files": [
    "build/eco/min_contributors/src/rtl/inr_clock_gate.sv",
    "build/eco/min_contributors/src/rtl/inr_sram_256x128.sv",
    "build/eco/min_contributors/src/rtl/inr_fp32_add.sv",
    "build/eco/min_contributors/src/rtl/inr_scale_factor.sv",
    "build/eco/min_contributors/src/rtl/inr_bf16_scale.sv",
    "build/eco/min_contributors/src/rtl/inr_result_fifo.sv",
    "build/eco/min_contributors/src/rtl/inr_drain_queue.sv",
    "build/eco/min_contributors/src/rtl/inr_bank_arbiter.sv",
    "build/eco/min_contributors/src/rtl/inr_credit_pacer.sv",
    "build/eco/min_contributors/src/rtl/inr_slice_input_queue.sv",
    "build/eco/min_contributors/src/rtl/inr_slice.sv",
    "build/eco/min_contributors/src/rtl/inr_slot_entry.sv",
    "build/eco/min_contributors/src/rtl/inr_slot_table.sv",
    "build/eco/min_contributors/src/rtl/inr_slot_timer.sv",
    "build/eco/min_contributors/src/rtl/inr_slot_open.sv",
    "build/eco/min_contributors/src/rtl/inr_slot_match.sv",
    "build/eco/min_contributors/src/rtl/inr_drain_seq.sv",
    "build/eco/min_contributors/src/rtl/inr_slot_ctrl.sv",
    "build/eco/min_contributors/src/rtl/inr_sync.sv",
    "build/eco/min_contributors/src/rtl/inr_reset_sync.sv",
    "build/eco/min_contributors/src/rtl/inr_reset_pipe.sv",
    "build/eco/min_contributors/src/rtl/inr_ingress.sv",
    "build/eco/min_contributors/src/rtl/inr_cmd_pipe.sv",
    "build/eco/min_contributors/src/rtl/inr_req_queue.sv",
    "build/eco/min_contributors/src/rtl/inr_egress.sv",
    "build/eco/min_contributors/src/rtl/inr_event_queue.sv",
    "build/eco/min_contributors/src/rtl/inr_apb_slave.sv",
    "build/eco/min_contributors/src/rtl/inr_apb_regs.sv",
    "build/eco/min_contributors/src/rtl/bodrum_inr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bodrum_inr_tb",
    "files": [
      "build/eco/min_contributors/src/model/bodrum_inr_model.sv",
      "build/eco/min_contributors/src/tb/bodrum_inr_tb_pkg.sv",
      "build/eco/min_contributors/src/tb/bodrum_inr_tb.sv"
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
      "+test=min_contributors",
      "+test=drain_priority"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/min_contributors/src/model/bodrum_inr_model.sv",
  "macros": [
    "inr_slice",
    "inr_slot_ctrl",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/bodrum_inr.tcl",
    "sdc": [
      "constraints/bodrum_inr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eight_peer_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
