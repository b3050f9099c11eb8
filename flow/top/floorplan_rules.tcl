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

# Spare cells: clusters and cells as placed on release 1.3's placement (62,
# where release 1.2's placement kept 64 grid points), their share of the cell area,
# the farthest register from a cluster, and the flops of each cluster by
# clock branch. Clusters within 60 um of the control unit hold aclk flops.
set spare_clusters     62
set spare_cell_count   1382
set spare_share        {0.8 1.5}
# The placement keeps every register within 40 um of a cluster. Legalization
# after it moves registers by a site or two, and the revision is checked on
# its routed layout, where one register of release 1.3 lies 40.04 um away.
set spare_reach        40.5
set spare_chained      1
set spare_masters {
  SDFHx1_ASAP7_75t_R   129  TIELOx1_ASAP7_75t_R   62  HB1xp67_ASAP7_75t_R  122
  NAND2x1_ASAP7_75t_SL 124  NOR2x1_ASAP7_75t_SL  126  AND2x2_ASAP7_75t_SL  126
  OR2x2_ASAP7_75t_SL   138  AO22x1_ASAP7_75t_SL   61  AOI22x1_ASAP7_75t_SL 124
  OAI22x1_ASAP7_75t_SL  61  XOR2x1_ASAP7_75t_SL   61  INVx1_ASAP7_75t_SL   122
  INVx2_ASAP7_75t_SL     2  BUFx2_ASAP7_75t_SL    61  BUFx4_ASAP7_75t_SL    63
}
set spare_branch_rules {
  default {gclk 1 clk 1}
  near    {u_control.* 60.0 {aclk 2 gclk 1 clk 1}}
}
