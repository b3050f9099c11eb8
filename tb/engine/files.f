../../rtl/dei_pkg.sv
../../rtl/top/dei_engine_pkg.sv
../../sim/macros/fakeram_256x64.sv
../../sim/macros/fakeram7_128x64.sv
../../sim/macros/fakeram_256x128.sv
../../rtl/mem/dei_sram_256x64.sv
../../rtl/mem/dei_sram_128x64.sv
../../rtl/mem/dei_sram_256x128.sv
../../rtl/top/dei_sequencer.sv
../../rtl/top/dei_feeder.sv
../../rtl/top/dei_bank.sv
../../rtl/top/dei_weight_path.sv
../../rtl/top/dei_engine.sv
../../sim/cells/ICGx1_ASAP7_75t_R.sv
../../rtl/lib/dei_clock_gate.sv
../../rtl/tile/dei_tile_control.sv
../../rtl/tile/dei_tile_column.sv
../../rtl/tile/dei_tile_accumulator.sv
../../rtl/tile/dei_tile_requant.sv
../../rtl/tile/dei_tile.sv
tb_tile_model.sv
tb_feature_model.sv
tb_engine.sv
