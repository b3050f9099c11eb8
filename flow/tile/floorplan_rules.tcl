# ==============================================================================
# floorplan_rules.tcl
# Floorplan targets of the array tile
# ==============================================================================

# Placed cells and taps over the core, after repair
set utilization      {0.67 0.75}

# Die width over height, and the tolerance
set aspect           {1.5 0.02}

# Largest share of the logic cells by master pattern
set cell_share       {*_ASAP7_75t_SL 0.28}

# Port pattern and edge, the first match binding
set pin_sides        {* N}

set top_layer        M6
set supply_pin_layer M6

# The tile holds no macros
set macro_orient     {}
set keepout          {}
