{
  "top": "adair_xtc",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/xtc_clock_gate.sv",
    "rtl/xtc_tile_lane.sv",
    "rtl/xtc_tile_lms.sv",
    "rtl/xtc_tile.sv",
    "rtl/xtc_regfile_64x64.sv",
    "rtl/xtc_ram_256x32.sv",
    "rtl/xtc_ram_256x128.sv",
    "rtl/xtc_reset.sv",
    "rtl/xtc_input_reg.sv",
    "rtl/xtc_deskew_fifo.sv",
    "rtl/xtc_deskew.sv",
    "rtl/xtc_feeder.sv",
    "rtl/xtc_pass_through.sv",
    "rtl/xtc_axi_port.sv",
    "rtl/xtc_register_core.sv",
    "rtl/xtc_pilot_sequencer.sv",
    "rtl/xtc_coef_chain.sv",
    "rtl/xtc_coef_store.sv",
    "rtl/xtc_control.sv",
    "rtl/adair_xtc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "adair_xtc_tb",
    "files": [
      "rtl/macros/fakeregfile_64x64.sv",
      "rtl/macros/fakeram7_256x32.sv",
      "rtl/macros/fakeram_256x128.sv",
      "tb/xtc_tb_pkg.sv",
      "tb/xtc_ref_model.sv",
      "tb/adair_xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_sof",
      "+test=slip +then=skew",
      "+test=conflicts",
      "+test=registers",
      "+test=pilots",
      "+test=converge",
      "+test=model",
      "+test=subcarrier",
      "+test=refused"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "xtc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/adair_xtc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
