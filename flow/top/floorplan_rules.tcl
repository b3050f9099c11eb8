# ==============================================================================
# floorplan_rules.tcl
# Floorplan targets of the top level
# ==============================================================================

# Placed cells, taps, SRAMs and tiles over the core
set utilization      {0.58 0.66}

# Die width over height, and the tolerance
set aspect           {2.0 0.02}

# Largest share of the logic cells by master pattern
set cell_share       {*_ASAP7_75t_SL 0.28}

# Port pattern and edge, the first match binding
set pin_sides        {vin_* W vout_* E * N}

set top_layer        M7
set supply_pin_layer M9

# Upper tiles as drawn, lower tiles mirrored; SRAM pins face their logic
set macro_orient     {dei_tile {R0 MX} fakeram* {R0 MY MX R180}}

# No standard cell within the halo of a macro
set keepout          {dei_tile 0.5 fakeram* 0.5}
