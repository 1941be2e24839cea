{
  "top": "tnr",
  "files": [
    "rtl/tnr_pkg.sv",
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_sram_clock_gate.sv",
    "rtl/tnr_reset_pipe.sv",
    "rtl/tnr_sram_128x64.sv",
    "rtl/tnr_sram_256x64.sv",
    "rtl/tnr_regs.sv",
    "rtl/tnr_ctrl.sv",
    "rtl/tnr_corr_store.sv",
    "rtl/tnr_hyp_gen.sv",
    "rtl/tnr_scorer.sv",
    "rtl/tnr_recip_seed.sv",
    "rtl/tnr_project_divide.sv",
    "rtl/tnr_corner_project.sv",
    "rtl/tnr_tile_fetch.sv",
    "rtl/tnr_tap_window.sv",
    "rtl/tnr_warp_sequencer.sv",
    "rtl/tnr_warp_lane.sv",
    "rtl/tnr_tap_fetch.sv",
    "rtl/tnr_write_out.sv",
    "rtl/tnr_axi_slice.sv",
    "rtl/tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tnr_tb",
    "files": [
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/tnr_tb_pkg.sv",
      "tb/tnr_tb_handshake.sv",
      "tb/tnr_tb_memory.sv",
      "tb/tnr_tb_link.sv",
      "tb/tnr_tb_lite.sv",
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=large_footprint",
      "+test=border",
      "+test=translation",
      "+test=pairs",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=backpressure",
      "+test=errors",
      "+test=registers",
      "+test=list_sync",
      "+test=stalls"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tnr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "TNR_LANES=2"
  ]
}
