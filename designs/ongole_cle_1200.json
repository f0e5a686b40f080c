{
  "top": "ongole_cle",
  "files": [
    "rtl/cle_sync.sv",
    "rtl/cle_clock_gate.sv",
    "rtl/cle_sram.sv",
    "rtl/cle_fill.sv",
    "rtl/cle_bank_sched.sv",
    "rtl/cle_lane_align.sv",
    "rtl/cle_lane_buffer.sv",
    "rtl/cle_dot_lane.sv",
    "rtl/cle_qv_buffer.sv",
    "rtl/cle_slice.sv",
    "rtl/cle_query_intake.sv",
    "rtl/cle_weight_gen.sv",
    "rtl/cle_broadcast.sv",
    "rtl/cle_reduce.sv",
    "rtl/cle_interp.sv",
    "rtl/cle_out_fifo.sv",
    "rtl/cle_tile_ctrl.sv",
    "rtl/cle_regs.sv",
    "rtl/cle_ahb_if.sv",
    "rtl/ongole_cle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ongole_cle_tb",
    "files": [
      "tb/cle_ref_model.sv",
      "tb/ongole_cle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=saturation",
      "+test=load_stream",
      "+test=next_tile",
      "+test=abort",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=fabric_reset",
      "+test=fabric_reset +seed=2 +period_ns=10",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cle_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "cle_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ongole_cle/config.mk",
    "sdc": [
      "grade/ongole_cle_1200.sdc"
    ]
  },
  "goal": {
    "figure": "bench_query_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
