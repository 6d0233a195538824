{
  "top": "dnr_lane",
  "files": [
    "rtl/dnr_pkg.sv",
    "rtl/dnr_carry_save.sv",
    "rtl/dnr_product_sum.sv",
    "rtl/dnr_fwd_engine.sv",
    "rtl/dnr_inv_engine.sv",
    "rtl/dnr_transpose.sv",
    "rtl/dnr_threshold_count.sv",
    "rtl/dnr_weight_mul.sv",
    "rtl/dnr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dnr_tb",
    "files": [
      "rtl/dnr.sv",
      "rtl/dnr_acc_tile.sv",
      "rtl/dnr_carry_store.sv",
      "rtl/dnr_clock_gate.sv",
      "rtl/dnr_divider.sv",
      "rtl/dnr_lane_combine.sv",
      "rtl/dnr_line_buffer.sv",
      "rtl/dnr_normalizer.sv",
      "rtl/dnr_qp_buffer.sv",
      "rtl/dnr_regs.sv",
      "rtl/dnr_sram_carry.sv",
      "rtl/dnr_sram_lb.sv",
      "rtl/dnr_stripe_stats.sv",
      "rtl/dnr_window_fetch.sv",
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/dnr_tb_pkg.sv",
      "tb/dnr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1"
    ],
    "instance": "dut.g_lane[0].u_lane"
  },
  "spec": "doc/specification.rst",
  "model": "model/dnr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dnr_lane/settings.tcl",
    "sdc": [
      "constraints/dnr_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
