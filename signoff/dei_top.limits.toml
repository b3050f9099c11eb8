# Casiquiare-DEI top level: limits of the specification

kind  = "block"
kit   = "asap7"
cells = 60000            # ceiling: twice the top's own estimate of 30,000

[limits]
ir_drop_pct = 2.5        # the top's share of the 3% rail budget

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_128x64 = 4.0, fakeram_256x128 = 7.0 }

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.740   # core, 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 1.480   # AXI4-Lite, 675 MHz, core clock divided by two
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0    # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.025]

# Functional port budgets
[[timing.port]]
name      = "vin_*"
modes     = ["func"]
input_ns  = [0.0, 0.405] # frame-store DMA across the die
output_ns = [0.0, 0.405]

[[timing.port]]
name      = "vout_*"
modes     = ["func"]
input_ns  = [0.0, 0.300] # scaler abuts
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.740] # on aclk
output_ns = [0.0, 0.740]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.670] # on aclk

[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 50.0] # test ports held static in functional mode
output_pct = [0.0, 50.0]

# Scan shift port budgets
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads, every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Outline: 2:1 at 62% utilization, from the routed top of RTL freeze
# (die 551.664 x 275.940 um)
[[goal]]
figure = "die_area_um2"
max    = 152300

# Throughput
[[goal]]
figure = "bench_tile_cycles"
max    = 7500            # 15 ms per 1080p frame of 2,700 tiles at 1.35 GHz
