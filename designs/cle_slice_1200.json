{
  "top": "cle_slice",
  "files": [
    "rtl/cle_clock_gate.sv",
    "rtl/cle_sram.sv",
    "rtl/cle_fill.sv",
    "rtl/cle_bank_sched.sv",
    "rtl/cle_lane_align.sv",
    "rtl/cle_lane_buffer.sv",
    "rtl/cle_dot_lane.sv",
    "rtl/cle_qv_buffer.sv",
    "rtl/cle_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ongole_cle_tb",
    "instance": "dut.u_slice_0",
    "files": [
      "rtl/cle_sync.sv",
      "rtl/cle_query_intake.sv",
      "rtl/cle_weight_gen.sv",
      "rtl/cle_broadcast.sv",
      "rtl/cle_reduce.sv",
      "rtl/cle_interp.sv",
      "rtl/cle_out_fifo.sv",
      "rtl/cle_tile_ctrl.sv",
      "rtl/cle_regs.sv",
      "rtl/cle_ahb_if.sv",
      "rtl/ongole_cle.sv",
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
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cle_ref_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/cle_slice/config.mk", "sdc": ["grade/cle_slice_1200.sdc"]},
  "goal": {"figure": "bench_query_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
