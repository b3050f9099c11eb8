{
  "top": "dei_tile",
  "files": [
    "rtl/dei_pkg.sv",
    "rtl/lib/dei_clock_gate.sv",
    "rtl/tile/dei_tile_control.sv",
    "rtl/tile/dei_tile_column.sv",
    "rtl/tile/dei_tile_accumulator.sv",
    "rtl/tile/dei_tile_requant.sv",
    "rtl/tile/dei_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.74, "target_ns": 0.74}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dei_tb",
    "files": [
      "rtl/top/dei_engine_pkg.sv",
      "rtl/lib/dei_reset_sync.sv",
      "rtl/mem/dei_sram_128x64.sv",
      "rtl/mem/dei_sram_256x64.sv",
      "rtl/mem/dei_sram_256x128.sv",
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
      "rtl/dei_top.sv",
      "tb/dei_tb_pkg.sv",
      "tb/dei_tb_axil.sv",
      "tb/dei_tb_vin.sv",
      "tb/dei_tb_vout.sv",
      "tb/dei_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_tile[0].u_tile",
    "plusargs": ["+test=workload", "+test=extremes", "+test=complement", "+test=parity", "+test=stalls +seed=1"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dei_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/tile/tile.mk", "sdc": ["constraints/dei_tile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
