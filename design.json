{
  "top": "dpd",
  "files": [
    "rtl/acc_ram.sv",
    "rtl/ahb_regs.sv",
    "rtl/cap_delay.sv",
    "rtl/cap_fifo.sv",
    "rtl/capture.sv",
    "rtl/cfg_active.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/commit_bus.sv",
    "rtl/dpd.sv",
    "rtl/fitter.sv",
    "rtl/lane.sv",
    "rtl/lane_booth.sv",
    "rtl/lane_index.sv",
    "rtl/lane_interp.sv",
    "rtl/lane_product.sv",
    "rtl/pair_buffer.sv",
    "rtl/rst_sync.sv",
    "rtl/step_divider.sv",
    "rtl/sync_bit.sv",
    "rtl/tbl_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dclk",
      "period_ns": 0.6757,
      "target_ns": 0.6757
    },
    {
      "port": "oclk",
      "period_ns": 1.6892,
      "target_ns": 1.6892
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "sclk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "drst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "orst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "model/dpd_model_pkg.sv",
      "macros/fakeram7_256x32.sv",
      "macros/fakeregfile_128x64.sv",
      "macros/AO22x2_ASAP7_75t_R.sv",
      "macros/DFFASRHQNx1_ASAP7_75t_R.sv",
      "macros/ICGx4_ASAP7_75t_R.sv",
      "macros/INVx1_ASAP7_75t_R.sv",
      "tb/dpd_tb_if.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=bypass",
      "+test=table",
      "+test=fitter",
      "+test=capture",
      "+test=filter",
      "+test=resets",
      "+test=reset_lengths",
      "+test=commit_idle",
      "+test=energy",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpd_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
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
