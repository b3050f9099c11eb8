# Casiquiare-DEI array tile: limits of the specification

kind  = "block"
kit   = "asap7"
cells = 68000            # ceiling: twice the tile's estimate of 34,000

[limits]
ir_drop_pct = 0.5        # the tile's share of the 3% rail budget

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.740   # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0    # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.025]

# Outline: 1.5:1 at 70% utilization, from the routed tile of RTL freeze
# (die 102.870 x 68.580 um)
[[goal]]
figure = "die_area_um2"
max    = 7060
