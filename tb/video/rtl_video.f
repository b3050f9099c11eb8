../../rtl/dei_pkg.sv
../../sim/macros/fakeram_256x128.sv
../../rtl/mem/dei_sram_256x128.sv
../../rtl/top/dei_video_pixel.sv
../../rtl/top/dei_window_buffer.sv
../../rtl/top/dei_vin.sv
../../rtl/top/dei_feature.sv
../../rtl/top/dei_fallback.sv
../../rtl/top/dei_vout.sv
../../rtl/top/dei_vout_link.sv
