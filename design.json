{
  "top": "dnr",
  "files": [
    "rtl/dnr_pkg.sv",
    "rtl/dnr.sv",
    "rtl/dnr_acc_tile.sv",
    "rtl/dnr_carry_save.sv",
    "rtl/dnr_carry_store.sv",
    "rtl/dnr_clock_gate.sv",
    "rtl/dnr_divider.sv",
    "rtl/dnr_fwd_engine.sv",
    "rtl/dnr_inv_engine.sv",
    "rtl/dnr_lane.sv",
    "rtl/dnr_lane_combine.sv",
    "rtl/dnr_line_buffer.sv",
    "rtl/dnr_normalizer.sv",
    "rtl/dnr_product_sum.sv",
    "rtl/dnr_qp_buffer.sv",
    "rtl/dnr_regs.sv",
    "rtl/dnr_sram_carry.sv",
    "rtl/dnr_sram_lb.sv",
    "rtl/dnr_stripe_stats.sv",
    "rtl/dnr_threshold_count.sv",
    "rtl/dnr_transpose.sv",
    "rtl/dnr_weight_mul.sv",
    "rtl/dnr_window_fetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.4184,
      "target_ns": 1.4184
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dnr_tb",
    "files": [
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
      "+test=workload +seed=1",
      "+test=sizes +seed=2",
      "+test=backpressure +seed=3",
      "+test=backpressure,sink_rate +seed=4",
      "+test=qp,zero_thresholds +seed=5",
      "+test=registers +seed=6 +verilator+rand+reset+0",
      "+test=capture +seed=7",
      "+test=malformed +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_cfg +seed=10",
      "+test=reset_both +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=narrow,statistics,pass_rate +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dnr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "dnr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dnr3_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
