{
  "top": "dei_top",
  "files": [
    "build/eco_bypass/rtl/dei_pkg.sv",
    "build/eco_bypass/rtl/top/dei_engine_pkg.sv",
    "build/eco_bypass/rtl/lib/dei_clock_gate.sv",
    "build/eco_bypass/rtl/lib/dei_reset_sync.sv",
    "build/eco_bypass/rtl/mem/dei_sram_128x64.sv",
    "build/eco_bypass/rtl/mem/dei_sram_256x64.sv",
    "build/eco_bypass/rtl/mem/dei_sram_256x128.sv",
    "build/eco_bypass/rtl/tile/dei_tile_control.sv",
    "build/eco_bypass/rtl/tile/dei_tile_column.sv",
    "build/eco_bypass/rtl/tile/dei_tile_accumulator.sv",
    "build/eco_bypass/rtl/tile/dei_tile_requant.sv",
    "build/eco_bypass/rtl/tile/dei_tile.sv",
    "build/eco_bypass/rtl/top/dei_toggle_settle.sv",
    "build/eco_bypass/rtl/top/dei_toggle_send.sv",
    "build/eco_bypass/rtl/top/dei_toggle_receive.sv",
    "build/eco_bypass/rtl/top/dei_clock_reset.sv",
    "build/eco_bypass/rtl/top/dei_control.sv",
    "build/eco_bypass/rtl/top/dei_video_pixel.sv",
    "build/eco_bypass/rtl/top/dei_vin.sv",
    "build/eco_bypass/rtl/top/dei_window_buffer.sv",
    "build/eco_bypass/rtl/top/dei_feature.sv",
    "build/eco_bypass/rtl/top/dei_fallback.sv",
    "build/eco_bypass/rtl/top/dei_vout.sv",
    "build/eco_bypass/rtl/top/dei_vout_link.sv",
    "build/eco_bypass/rtl/top/dei_bank.sv",
    "build/eco_bypass/rtl/top/dei_feeder.sv",
    "build/eco_bypass/rtl/top/dei_weight_path.sv",
    "build/eco_bypass/rtl/top/dei_sequencer.sv",
    "build/eco_bypass/rtl/top/dei_engine.sv",
    "build/eco_bypass/rtl/dei_top.sv"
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
      "build/eco_bypass/tb/dei_tb_pkg.sv",
      "build/eco_bypass/tb/dei_tb_axil.sv",
      "build/eco_bypass/tb/dei_tb_vin.sv",
      "build/eco_bypass/tb/dei_tb_vout.sv",
      "build/eco_bypass/tb/dei_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_bypass/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axil",
      "+test=bypass",
      "+test=bypass_mid_tile",
      "+test=bypass_idle",
      "+test=bypass_reset_axi",
      "+test=bypass_reset_core",
      "+test=bypass_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_bypass/model/dei_model.py",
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
