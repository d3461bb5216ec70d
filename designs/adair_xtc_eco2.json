{
  "top": "adair_xtc",
  "files": [
    "build/adair_xtc_eco2/src/rtl/xtc_pkg.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_clock_gate.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_tile_lane.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_tile_lms.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_tile.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_regfile_64x64.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_ram_256x32.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_ram_256x128.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_reset.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_input_reg.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_deskew_fifo.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_deskew.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_feeder.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_pass_through.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_axi_port.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_register_core.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_pilot_sequencer.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_coef_chain.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_coef_store.sv",
    "build/adair_xtc_eco2/src/rtl/xtc_control.sv",
    "build/adair_xtc_eco2/src/rtl/adair_xtc.sv"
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
      "build/adair_xtc_eco2/src/tb/xtc_tb_pkg.sv",
      "build/adair_xtc_eco2/src/tb/xtc_ref_model.sv",
      "build/adair_xtc_eco2/src/tb/adair_xtc_tb.sv"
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
  "spec": "build/adair_xtc_eco2/src/doc/interface.rst",
  "model": "build/adair_xtc_eco2/src/model/xtc_model.py",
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
