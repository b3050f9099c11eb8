rtl/dei_pkg.sv
rtl/lib/dei_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
rtl/tile/dei_tile_control.sv
rtl/tile/dei_tile_column.sv
rtl/tile/dei_tile_accumulator.sv
rtl/tile/dei_tile_requant.sv
rtl/tile/dei_tile.sv
tb/tile/dei_tile_tb.sv
