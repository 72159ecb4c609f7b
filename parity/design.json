{
  "top": "dpd",
  "files": [
    "build/parity/src/rtl/acc_ram.sv",
    "build/parity/src/rtl/ahb_regs.sv",
    "build/parity/src/rtl/cap_delay.sv",
    "build/parity/src/rtl/cap_fifo.sv",
    "build/parity/src/rtl/capture.sv",
    "build/parity/src/rtl/cfg_active.sv",
    "build/parity/src/rtl/clk_gate.sv",
    "build/parity/src/rtl/clk_mux.sv",
    "build/parity/src/rtl/clock_reset.sv",
    "build/parity/src/rtl/commit_bus.sv",
    "build/parity/src/rtl/dpd.sv",
    "build/parity/src/rtl/fitter.sv",
    "build/parity/src/rtl/lane.sv",
    "build/parity/src/rtl/lane_booth.sv",
    "build/parity/src/rtl/lane_index.sv",
    "build/parity/src/rtl/lane_interp.sv",
    "build/parity/src/rtl/lane_product.sv",
    "build/parity/src/rtl/pair_buffer.sv",
    "build/parity/src/rtl/parity_report.sv",
    "build/parity/src/rtl/rst_sync.sv",
    "build/parity/src/rtl/step_divider.sv",
    "build/parity/src/rtl/sync_bit.sv",
    "build/parity/src/rtl/tbl_bank.sv"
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
      "build/parity/src/model/dpd_model_pkg.sv",
      "macros/fakeram7_256x34.sv",
      "macros/fakeregfile_128x64.sv",
      "macros/AO22x2_ASAP7_75t_R.sv",
      "macros/DFFASRHQNx1_ASAP7_75t_R.sv",
      "macros/ICGx4_ASAP7_75t_R.sv",
      "macros/INVx1_ASAP7_75t_R.sv",
      "build/parity/src/tb/dpd_tb_if.sv",
      "build/parity/src/tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +parity",
      "+test=idle +parity",
      "+test=bypass +parity=lanes",
      "+test=table +parity=bus",
      "+test=fitter +parity=fitter",
      "+test=capture +parity",
      "+test=filter +parity",
      "+test=resets +parity",
      "+test=reset_lengths +parity",
      "+test=commit_idle +parity",
      "+test=energy +parity",
      "+test=registers +clip +parity"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/parity/src/model/dpd_model_pkg.sv",
  "macros": [
    "fakeram7_256x34",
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
