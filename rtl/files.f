rtl/dei_pkg.sv
rtl/top/dei_engine_pkg.sv
rtl/lib/dei_clock_gate.sv
rtl/lib/dei_reset_sync.sv
rtl/mem/dei_sram_128x64.sv
rtl/mem/dei_sram_256x64.sv
rtl/mem/dei_sram_256x128.sv
rtl/tile/dei_tile_control.sv
rtl/tile/dei_tile_column.sv
rtl/tile/dei_tile_accumulator.sv
rtl/tile/dei_tile_requant.sv
rtl/tile/dei_tile.sv
rtl/top/dei_toggle_settle.sv
rtl/top/dei_toggle_send.sv
rtl/top/dei_toggle_receive.sv
rtl/top/dei_clock_reset.sv
rtl/top/dei_control.sv
rtl/top/dei_video_pixel.sv
rtl/top/dei_vin.sv
rtl/top/dei_window_buffer.sv
rtl/top/dei_feature.sv
rtl/top/dei_fallback.sv
rtl/top/dei_vout.sv
rtl/top/dei_vout_link.sv
rtl/top/dei_bank.sv
rtl/top/dei_feeder.sv
rtl/top/dei_weight_path.sv
rtl/top/dei_sequencer.sv
rtl/top/dei_engine.sv
rtl/dei_top.sv
