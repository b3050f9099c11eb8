# ==============================================================================
# settings.tcl
# Outline, macro, pin and grid settings of the top
# ==============================================================================

# All lengths in um. Sizes that lie on the placement grid are multiples of
# 0.432 um in x (8 sites, 9 M5 tracks) and 0.270 um in y (one row).

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die_width       551.664   ;# 1277 x 0.432, 2:1
set die_height      275.940   ;# 1022 rows
set core_margin     1.080     ;# four rows and twenty sites
set utilization     0.62      ;# cells, SRAMs and tiles over the core
set cell_growth     0.50      ;# taps, repair and clock tree after the floorplan

# ------------------------------------------------------------------------------
# Tile array
# ------------------------------------------------------------------------------

set tile_master     dei_tile
set tile_channel    8.640     ;# between tiles of a row
set row_channel     8.640     ;# between the two rows
set east_width      17.280    ;# output unit, east of the array

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# Instances are found by master and by a pattern on the hierarchical name.
# The band of a bank is the first index in its name (u_band[k]).
set bank_a_master   fakeram_256x64
set bank_a_pattern  *u_bank_a.*
set bank_b_master   fakeram_256x64
set bank_b_pattern  *u_bank_b.*
set bank_s_master   fakeram7_128x64
set bank_s_pattern  *u_bank_s.*
set weight_master   fakeram_256x128
set weight_pattern  *u_weight_path.*
set window_master   fakeram_256x128
set window_pattern  *u_buffer*

# Each band's banks sit in the stripe over its tile, at these offsets from the
# tile's west edge: A with its pins east, S and B with their pins west, so A
# and S share the gap between them and B has the other.
set bank_a_offset   0.000
set bank_s_offset   50.976
set bank_b_offset   east      ;# flush with the tile's east edge
set stripe_edge     1.080     ;# core edge to the macros' outer edge

# West column: two stacks of a weight RAM over two window banks, the outer one
# with its pins east and the inner one with its pins west, around the logic
# channel of the receiver, feature unit, fallback and weight path.
set west_edge_gap   2.160     ;# core edge to the outer stack, for pin escapes
set array_gap       4.320     ;# inner stack to the first tile
set stack_gap       4.320     ;# between macros of a stack

# Keep-outs: rows are cut this far from every macro. Row pieces shorter than
# row_min_width are dropped, because such a piece beside a macro gets no tap.
set macro_halo      2.000
set row_min_width   14.000
set tap_distance    25

# ------------------------------------------------------------------------------
# Unit columns
# ------------------------------------------------------------------------------

# Units held in their column by a region during global placement, as
# patterns on instance names. The regions are removed before repair, so that
# new buffers may go anywhere. The port end of the output link holds the east
# column. The video units stay free, because holding them in the west column
# doubled the wire length and overfilled the routes out of it.
set west_units {}
set east_units {
  u_vout_link.arrive_* u_vout_link.buffer_q* u_vout_link.write_ptr_q*
  u_vout_link.read_ptr_q* u_vout_link.stored_q* u_vout_link.valid_q*
  u_vout_link.vout_t* u_vout_link.credit_q* u_vout_link.tile_end*
}

# First broadcast stage of each tile row, the registers below with the row as
# their first index, held over the first broadcast_reach tile widths of the
# row's stripe during global placement
set broadcast_reach     1.5
set broadcast_prefix    u_engine.u_weight_path
set broadcast_registers {st1_data st1_slot st1_load q1_scale q1_shift q1_relu q1_sat4}

# ------------------------------------------------------------------------------
# Clock root
# ------------------------------------------------------------------------------

set root_gate_pattern   *u_root_gate.*
set root_enable_pattern *gate_enable*
set root_busy_pattern   *u_sequencer.gate_busy*
set root_ready_pattern  *u_vin.gate_ready*
set root_buffer         BUFx12f_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

set clock_buffers   {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_layer     M5        ;# the trees' trunks are priced as M5 wire
set max_skew        30        ;# ps
set sram_leaf_buffer BUFx8_ASAP7_75t_SL
set sram_clock_advance 70     ;# ps at the slow corner, about 40 at the fast one
set sram_leaf_max_slew 250    ;# ps, estimated at SS on a net that SRAM leaf buffers join (routed reads about 3/4)
# Delay buffers share the trees' threshold voltage, so that a branch put in
# step at the slow corner stays in step at the fast one. With regular-Vt
# delay buffers the free tree came 84 ps ahead of the gated tree at FF while
# level with it at SS, and the output ports took hold buffers for it.
set delay_buffer    BUFx2_ASAP7_75t_SL
set delay_buffers   {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} ;# tiles' balance, by delay
set max_delay_buffers 32
set tile_branch_buffer BUFx12f_ASAP7_75t_SL ;# tiles' own clock branches
set tile_lead          10     ;# ps, tiles' registers ahead of the gated registers' mean
set tile_branch_span   60     ;# um at most between two of their buffers
set cts_setup_margin 5        ;# ps
set cts_hold_margin  5        ;# ps, left for the fast corner's extraction

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_hor_layers  {M4 M6}
set pin_ver_layers  {M5 M7}
set clock_span      24.0      ;# north edge around the die's centre
set corner_keepout  6.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7
# Share of each layer's tracks held back in global routing. M6 loses a
# further 12% to the power straps, and over the SRAMs it is the only layer
# that runs along x, so the layers along x keep less in hand than the rest.
set layer_adjustments {
  M2-M7  0.25
  M2     0.20
  M4     0.15
  M6     0.15
}
set route_setup_margin 0      ;# ps
set route_hold_margin  5      ;# ps
set eco_setup_margin   8      ;# ps, on the routed extraction; sign-off reads up to 4 ps less
set eco_hold_margin    3      ;# ps
set input_hold_margin  25     ;# ps on the inputs' minimum delays, clock tree to ECO

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Layer, width, spacing between the VDD and VSS straps, pitch and offset
set grid_straps {
  M5  0.120  0.072   5.400  0.300
  M6  0.288  0.096   5.400  0.513
  M7  0.544  0.256  10.800  2.700
  M8  2.000  1.000   6.480  1.600
  M9  2.000  1.000   6.480  4.000
}

# Via arrays between straps, spaced to the kit's cut rules
set grid_cut_pitch {
  M6  M7  {0.080 0.080}
  M7  M8  {0.080 0.080}
  M8  M9  {0.114 0.114}
}

# Supply bumps of the SoC: each rail every bump_pitch in x and y, the two rails
# offset by half a pitch in both, each feeding the M9 straps under its pad
set bump_pitch      50.0
set bump_offset     {12.5 12.5}
set bump_pad        16.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density   0.62
set setup_margin    10        ;# ps, held back for the clock tree
set scan_band       10.0      ;# band height of the chain serpentine

# Chains through the tiles, two a tile, with the buffers of their port nets
# beside each tile pin and, for the lower row, in the row channel
set tile_chains     16
set chain_buffer_cell BUFx8_ASAP7_75t_R
set chain_pin_gap   3.0       ;# um from the tile's pin edge to its pin buffer

# Top chains by clock, after the tiles' sixteen
set scan_chains {
  16  clk
  17  clk
  18  aclk
}

# First stages of the reset synchronizers, which no chain may end on
set synchronizer_stages {*stage1_n*}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Clusters on a grid over the logic, placed and fixed after the timing-driven
# placement. Gates are super-low-Vt, since a metal-only change reaches them
# over longer wires than synthesis would give it. Hold buffers stay
# regular-Vt for their delay. The control unit's neighbours hold the aclk
# flops, and the extra cluster by the blend registers holds the two-input
# gates that force the weights.
set spare_pitch          {40.0 40.0}
set spare_min_registers  30
set spare_reach          40.0
set spare_flop_master    SDFHx1_ASAP7_75t_R
set spare_tie            {TIELOx1_ASAP7_75t_R L}
set spare_branches {
  gclk  *u_sequencer.th_copy*
  clk   *u_vout.fb_motion_th*
  aclk  *u_control.cfg_enable*
}
set spare_gates {
  NAND2x1_ASAP7_75t_SL 2  NOR2x1_ASAP7_75t_SL  2  AND2x2_ASAP7_75t_SL  2
  OR2x2_ASAP7_75t_SL   2  AO22x1_ASAP7_75t_SL  1  AOI22x1_ASAP7_75t_SL 2
  OAI22x1_ASAP7_75t_SL 1  XOR2x1_ASAP7_75t_SL  1  INVx1_ASAP7_75t_SL   2
  BUFx2_ASAP7_75t_SL   1  BUFx4_ASAP7_75t_SL   1  HB1xp67_ASAP7_75t_R  2
}
set spare_mix [dict create \
  standard $spare_gates \
  control  $spare_gates \
  blend {
    OR2x2_ASAP7_75t_SL  16  AND2x2_ASAP7_75t_SL 4  NOR2x1_ASAP7_75t_SL  4
    NAND2x1_ASAP7_75t_SL 2  INVx2_ASAP7_75t_SL  2  BUFx4_ASAP7_75t_SL   2
    AOI22x1_ASAP7_75t_SL 2
  }]
set spare_flops {
  standard {gclk clk}
  control  {aclk aclk gclk clk}
  blend    {clk clk gclk}
}
set spare_near   {control *u_control.* 60.0}
set spare_extra  {blend *u_vout.s_word_q*}
set spare_splice 1

# Two free sites on each side of a spare, so that the router can reach an
# output pin that the base left open beside a tied input of its neighbour
set spare_gap    2
