{
  "top": "dei_top",
  "files": [
    "rtl/dei_pkg.sv",
    "rtl/top/dei_engine_pkg.sv",
    "rtl/lib/dei_clock_gate.sv",
    "rtl/lib/dei_reset_sync.sv",
    "rtl/mem/dei_sram_128x64.sv",
    "rtl/mem/dei_sram_256x64.sv",
    "rtl/mem/dei_sram_256x128.sv",
    "rtl/tile/dei_tile_control.sv",
    "rtl/tile/dei_tile_column.sv",
    "rtl/tile/dei_tile_accumulator.sv",
    "rtl/tile/dei_tile_requant.sv",
    "rtl/tile/dei_tile.sv",
    "rtl/top/dei_toggle_settle.sv",
    "rtl/top/dei_toggle_send.sv",
    "rtl/top/dei_toggle_receive.sv",
    "rtl/top/dei_clock_reset.sv",
    "rtl/top/dei_control.sv",
    "rtl/top/dei_video_pixel.sv",
    "rtl/top/dei_vin.sv",
    "rtl/top/dei_window_buffer.sv",
    "rtl/top/dei_feature.sv",
    "rtl/top/dei_fallback.sv",
    "rtl/top/dei_vout.sv",
    "rtl/top/dei_vout_link.sv",
    "rtl/top/dei_bank.sv",
    "rtl/top/dei_feeder.sv",
    "rtl/top/dei_weight_path.sv",
    "rtl/top/dei_sequencer.sv",
    "rtl/top/dei_engine.sv",
    "rtl/dei_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "aclk",
      "period_ns": 1.48,
      "target_ns": 1.48
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dei_tb",
    "files": [
      "tb/dei_tb_pkg.sv",
      "tb/dei_tb_axil.sv",
      "tb/dei_tb_vin.sv",
      "tb/dei_tb_vout.sv",
      "tb/dei_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axil",
      "+test=malformed",
      "+test=phase",
      "+test=extremes",
      "+test=parity",
      "+test=toggle_reset",
      "+test=complement"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dei_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "dei_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/dei_top.func.sdc"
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
