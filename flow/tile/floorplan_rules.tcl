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

# Spare cells: clusters and cells as placed, their share of the cell area,
# the farthest register from a cluster, and the flops of each cluster on the
# tile's clock. The chains reach the spare flops after the clock tree.
set spare_clusters     15
set spare_cell_count   345
set spare_share        {0.7 1.5}
set spare_reach        40.0
set spare_chained      0
set spare_masters {
  SDFHx1_ASAP7_75t_R   45  TIELOx1_ASAP7_75t_R  15  HB1xp67_ASAP7_75t_R  30
  NAND2x1_ASAP7_75t_SL 30  NOR2x1_ASAP7_75t_SL  30  AND2x2_ASAP7_75t_SL  30
  OR2x2_ASAP7_75t_SL   30  AO22x1_ASAP7_75t_SL  15  AOI22x1_ASAP7_75t_SL 30
  OAI22x1_ASAP7_75t_SL 15  XOR2x1_ASAP7_75t_SL  15  INVx1_ASAP7_75t_SL   30
  BUFx2_ASAP7_75t_SL   15  BUFx4_ASAP7_75t_SL   15
}
set spare_branch_rules {
  default {clk 3}
  near    {}
}
