// ============================================================================
// dei_feeder.sv
// Band feeder: bank reads, halo select and write-back
// ============================================================================

module dei_feeder
  import dei_pkg::*;
  import dei_engine_pkg::*;
#(
  parameter int BAND = 0
) (
  input  logic                 gclk,
  input  logic                 core_rst_n,

  // Schedule
  input  step_t                step,
  input  logic                 seg_start,
  input  logic [2:0]           seg_layer,
  input  logic                 seg_pass,

  // Read request to one bank of bands BAND-1, BAND or BAND+1
  output logic                 rd_en,
  output logic [2:0]           rd_set,
  output logic [2:0]           rd_dir,
  output logic [7:0]           rd_addr,

  // Read data, index 0 to 2 for bands BAND-1 to BAND+1: each bank's word
  // for this feeder, already selected from its set, or zero
  input  logic [ACT_W-1:0]     rdata [3],

  // Low half of the own B bank's word, for the H1 merge
  input  logic [ACT_W/2-1:0]   merge_data,

  // Write-back to the own banks
  output logic                 wr_a,
  output logic                 wr_b,
  output logic                 wr_s,
  output logic                 mr_b,
  output logic [7:0]           wr_addr,
  output logic [ACT_W-1:0]     wr_data,

  // Tile
  output logic [SLOT_W-1:0]    tile_ctl_slot,
  output logic                 tile_ctl_first,
  output logic                 tile_ctl_last,
  output logic [ACT_W-1:0]     tile_act_data,
  input  logic                 tile_res_valid,
  input  logic [RESULT_W-1:0]  tile_res_data
);

  // ==========================================================================
  // Band constants
  // ==========================================================================

  localparam bit EVEN       = (BAND % 2) == 0;
  localparam bit FIRST_BAND = BAND == 0;
  localparam bit LAST_BAND  = BAND == BANDS - 1;

  // Bands 3 and 7 compute their H1 row in step 1, bands 1 and 5 in step 0
  localparam bit H1_LATE    = (BAND % 4) == 3;

  // Bands 2 and 6 read the H1 row taps out of natural order
  localparam bit H1_REORDER = (BAND % 4) == 2;

  // D1 group 0 reads H1 row BAND + 2, group 1 reads E1 row 2 BAND + 4 + j
  localparam int D1_H_BAND  = (2 * (BAND + 2)) / 3;
  localparam int D1_H_ROW   = BAND + 2 - (3 * D1_H_BAND + 1) / 2;
  localparam int D1_E_BAND0 = (2 * BAND + 4) / 3;
  localparam int D1_E_ROW0  = (2 * BAND + 4) % 3;
  localparam int D1_E_BAND1 = (2 * BAND + 5) / 3;
  localparam int D1_E_ROW1  = (2 * BAND + 5) % 3;

  function automatic logic [2:0] dir_of(input int band);
    logic [2:0] dir;
    dir = '0;
    if (band < BAND) begin
      dir[DIR_DOWN] = 1'b1;
    end else if (band > BAND) begin
      dir[DIR_UP] = 1'b1;
    end else begin
      dir[DIR_OWN] = 1'b1;
    end
    return dir;
  endfunction

  localparam logic [2:0] D1_H_DIR  = dir_of(D1_H_BAND);
  localparam logic [2:0] D1_E_DIR0 = dir_of(D1_E_BAND0);
  localparam logic [2:0] D1_E_DIR1 = dir_of(D1_E_BAND1);

  localparam logic [2:0] ONLY_A    = 3'b001 << SET_A;
  localparam logic [2:0] ONLY_B    = 3'b001 << SET_B;
  localparam logic [2:0] ONLY_S    = 3'b001 << SET_S;
  localparam logic [2:0] DOWN      = 3'b001 << DIR_DOWN;
  localparam logic [2:0] OWN       = 3'b001 << DIR_OWN;
  localparam logic [2:0] UP        = 3'b001 << DIR_UP;

  // ==========================================================================
  // Schedule copy (cycle -2, the macro reads in cycle 0)
  // ==========================================================================

  step_t      sched;
  logic       sched_begin;
  logic [2:0] sched_seg_layer;
  logic       sched_seg_pass;
  logic [6:0] sched_col_lo;
  logic [6:0] sched_col_hi;
  logic [4:0] sched_hot;

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      sched       <= '0;
      sched_begin <= 1'b0;
    end else begin
      sched       <= step;
      sched_begin <= seg_start;
    end
  end

  // Tap sums shared by all bands, added as the step arrives to keep them out
  // of the address decode
  always_ff @(posedge gclk) begin
    sched_seg_layer <= seg_layer;
    sched_seg_pass  <= seg_pass;
    sched_col_lo    <= {1'b0, step.col} + {5'd0, step.lo};
    sched_col_hi    <= {1'b0, step.col} + {5'd0, step.hi};
    sched_hot       <= 5'd1 << step.layer;
  end

  // ==========================================================================
  // Read decode
  // ==========================================================================

  typedef struct packed {
    logic              active;
    logic              pad;
    logic [2:0]        set;
    logic [2:0]        dir;
    logic [7:0]        base;
    logic [7:0]        offset;
    logic [SLOT_W-1:0] slot;
    logic [1:0]        lane;
  } read_t;

  localparam int READ_W = $bits(read_t);

  read_t      e1;
  read_t      dn;
  read_t      h1;
  read_t      d1;
  read_t      head;
  read_t      rd;
  logic [7:0] addr;

  // Row decisions depend on a few bits of the step, so they are tables of
  // constants: E1 by row and hi, DN and H1 by row and lo, D1 by row and group
  logic [2:0]        e1_dir  [16];
  logic              e1_pad  [16];
  logic [7:0]        e1_base [16];
  logic              dn_act  [4];
  logic [2:0]        dn_dir  [4];
  logic [7:0]        dn_base [4];
  logic [2:0]        h1_dir  [8];
  logic              h1_pad  [8];
  logic [7:0]        h1_base [8];
  logic [SLOT_W-1:0] h1_tap  [8];
  logic [2:0]        d1_set  [4];
  logic [2:0]        d1_dir  [4];
  logic [7:0]        d1_base [4];

  for (genvar i = 0; i < 16; i++) begin : g_e1_table
    localparam int REL = i / 4 + i % 4;
    localparam int ROW = (REL == 0) ? 2 : ((REL >= 4) ? 0 : REL - 1);
    assign e1_dir[i]  = (REL == 0) ? DOWN : ((REL >= 4) ? UP : OWN);
    assign e1_pad[i]  = (REL == 0 && FIRST_BAND) || (REL >= 4 && LAST_BAND);
    assign e1_base[i] = 8'(56 * ROW - 1);
  end

  for (genvar i = 0; i < 4; i++) begin : g_dn_table
    localparam int STEP = i / 2;
    localparam int T    = i % 2;
    localparam int REL  = EVEN ? 2 * STEP + T : 1 + T;
    localparam int ROW  = (REL == 3) ? 0 : REL;
    assign dn_act[i]  = EVEN || STEP == 0;
    assign dn_dir[i]  = (REL == 3) ? UP : OWN;
    assign dn_base[i] = 8'(28 * ROW);
  end

  // Bands 2 and 6 read dy = 0, +1, -1 in step 0 and +1, -1, 0 in step 1
  for (genvar i = 0; i < 8; i++) begin : g_h1_table
    localparam int STEP = i / 4;
    localparam int N    = i % 4;
    localparam int DY   = !H1_REORDER ? N : ((STEP == 0) ? (N + 1) % 3 : (N + 2) % 3);
    localparam int REL  = EVEN ? STEP + DY : DY + 1;
    localparam int ROW  = EVEN ? ((REL >= 1 && REL <= 2) ? REL - 1 : 0) : ((DY == 0) ? 1 : 0);
    assign h1_dir[i]  = (REL == 0 || (!EVEN && DY == 0)) ? DOWN : ((REL == 3) ? UP : OWN);
    assign h1_pad[i]  = (REL == 0 && FIRST_BAND) || (REL == 3 && LAST_BAND);
    assign h1_base[i] = 8'(56 * ROW - 2);
    assign h1_tap[i]  = SLOT_W'(3 * DY);
  end

  for (genvar i = 0; i < 4; i++) begin : g_d1_table
    localparam int STEP  = i / 2;
    localparam int GROUP = EVEN ? 1 - i % 2 : i % 2;
    localparam int ROW   = (GROUP == 0) ? D1_H_ROW : ((STEP == 0) ? D1_E_ROW0 : D1_E_ROW1);
    assign d1_set[i]  = (GROUP == 0) ? ONLY_B : ONLY_S;
    assign d1_dir[i]  = (GROUP == 0) ? D1_H_DIR : ((STEP == 0) ? D1_E_DIR0 : D1_E_DIR1);
    assign d1_base[i] = 8'(28 * ROW + 2);
  end

  // Taps t = 3 hi + lo at row offset hi - 1 and column offset lo - 1
  always_comb begin
    e1        = '0;
    e1.active = 1'b1;
    e1.set    = ONLY_A;
    e1.dir    = e1_dir[{sched.row, sched.hi}];
    e1.pad    = e1_pad[{sched.row, sched.hi}] || (sched_col_lo == 7'd0) || (sched_col_lo == 7'd57);
    e1.base   = e1_base[{sched.row, sched.hi}];
    e1.offset = {1'b0, sched_col_lo};
    e1.slot   = SLOT_W'(3 * sched.hi) + SLOT_W'(sched.lo);
  end

  // Full-resolution rows 2y and 2y + 1 of the band's half-resolution row
  always_comb begin
    dn        = '0;
    dn.active = dn_act[{sched.row[0], sched.lo[0]}];
    dn.set    = ONLY_B;
    dn.dir    = dn_dir[{sched.row[0], sched.lo[0]}];
    dn.base   = dn_base[{sched.row[0], sched.lo[0]}];
    dn.offset = {2'd0, sched.col};
    dn.slot   = SLOT_W'({sched.pass, sched.lo[0]});
  end

  // Odd bands compute H1 in one step only; dx + 1 is hi
  always_comb begin
    h1        = '0;
    h1.active = EVEN || (H1_LATE ? sched.row[0] : !sched.row[0]);
    h1.set    = ONLY_A;
    h1.dir    = h1_dir[{sched.row[0], sched.lo}];
    h1.pad    = h1_pad[{sched.row[0], sched.lo}] || (sched_col_hi == 7'd0) || (sched_col_hi == 7'd29);
    h1.base   = h1_base[{sched.row[0], sched.lo}];
    h1.offset = {sched_col_hi, sched.grp};
    h1.slot   = SLOT_W'(9 * sched.grp) + h1_tap[{sched.row[0], sched.lo}] + SLOT_W'(sched.hi);
  end

  // Odd bands take group 0 first, even bands group 1
  always_comb begin
    d1        = '0;
    d1.active = 1'b1;
    d1.set    = d1_set[{sched.row[0], sched.grp}];
    d1.dir    = d1_dir[{sched.row[0], sched.grp}];
    d1.base   = d1_base[{sched.row[0], sched.grp}];
    d1.offset = {3'd0, sched.col[5:1]};
    d1.slot   = SLOT_W'({sched.pass[0], EVEN ? !sched.grp : sched.grp});
    if (d1.set[SET_S]) begin
      d1.lane = sched.col[0] ? LANE_HIGH : LANE_LOW;
    end
  end

  always_comb begin
    head        = '0;
    head.active = 1'b1;
    head.set    = ONLY_A;
    head.dir    = OWN;
    head.base   = 8'(48 * sched.row[0]);
    head.offset = {2'd0, sched.col};
  end

  assign rd = (e1   & {READ_W{sched_hot[LAYER_E1]}})
            | (dn   & {READ_W{sched_hot[LAYER_DN]}})
            | (h1   & {READ_W{sched_hot[LAYER_H1]}})
            | (d1   & {READ_W{sched_hot[LAYER_D1]}})
            | (head & {READ_W{sched_hot[LAYER_HEAD]}});

  assign addr = rd.base + rd.offset;

  // ==========================================================================
  // Request (cycle -1) and read pipeline
  // ==========================================================================

  logic              req_first;
  logic              req_last;
  logic [SLOT_W-1:0] req_slot;
  logic [1:0]        req_lane;
  logic              rd0_en;
  logic              rd0_first;
  logic              rd0_last;
  logic [SLOT_W-1:0] rd0_slot;
  logic [2:0]        rd0_dir;
  logic [1:0]        rd0_lane;
  logic              rd1_en;
  logic [2:0]        rd1_dir;
  logic [1:0]        rd1_lane;

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      rd_en          <= 1'b0;
      req_first      <= 1'b0;
      req_last       <= 1'b0;
      rd0_en         <= 1'b0;
      rd0_first      <= 1'b0;
      rd0_last       <= 1'b0;
      tile_ctl_first <= 1'b0;
      tile_ctl_last  <= 1'b0;
      rd1_en         <= 1'b0;
    end else begin
      rd_en          <= sched.valid && rd.active && !rd.pad;
      req_first      <= sched.valid && rd.active && sched.first;
      req_last       <= sched.valid && rd.active && sched.last;
      rd0_en         <= rd_en;
      rd0_first      <= req_first;
      rd0_last       <= req_last;
      tile_ctl_first <= rd0_first;
      tile_ctl_last  <= rd0_last;
      rd1_en         <= rd0_en;
    end
  end

  always_ff @(posedge gclk) begin
    rd_set        <= rd.set;
    rd_dir        <= rd.dir;
    rd_addr       <= addr;
    req_slot      <= rd.slot;
    req_lane      <= rd.lane;
    rd0_slot      <= req_slot;
    rd0_dir       <= rd_dir;
    rd0_lane      <= req_lane;
    tile_ctl_slot <= rd0_slot;
    rd1_dir       <= rd0_dir;
    rd1_lane      <= rd0_lane;
  end

  // ==========================================================================
  // Halo and padding select (cycle 2)
  // ==========================================================================

  // Each bank selects this feeder's word from its set, so each of the three
  // read words (one a band) is picked by its own register, decoded a cycle
  // ahead. The low half of the activation takes the low or the high half of
  // the word, the high half only a full word. Every pick is held in two
  // copies, each gating 16 bits, where the decoded read used to gate some
  // 200.
  localparam int SOURCES = 3;
  localparam int COPIES  = 2;
  localparam int SLICE_W = ACT_W / 2 / COPIES;

  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] low_pick;
  logic [SOURCES-1:0] high_pick;
  logic [SOURCES-1:0] full_pick;
  logic [SOURCES-1:0] low_pick_q  [COPIES];
  logic [SOURCES-1:0] high_pick_q [COPIES];
  logic [SOURCES-1:0] full_pick_q [COPIES];
  logic [ACT_W-1:0]   source [SOURCES];
  logic [ACT_W-1:0]   act_next;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      pick[d]   = rd1_en && rd1_dir[d];
      source[d] = rdata[d];
    end
    low_pick  = pick & {SOURCES{rd1_lane != LANE_HIGH}};
    high_pick = pick & {SOURCES{rd1_lane == LANE_HIGH}};
    full_pick = pick & {SOURCES{rd1_lane != LANE_LOW && rd1_lane != LANE_HIGH}};
  end

  always_ff @(posedge gclk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (!core_rst_n) begin
        low_pick_q[c]  <= '0;
        high_pick_q[c] <= '0;
        full_pick_q[c] <= '0;
      end else begin
        low_pick_q[c]  <= low_pick;
        high_pick_q[c] <= high_pick;
        full_pick_q[c] <= full_pick;
      end
    end
  end

  always_comb begin
    act_next = '0;
    for (int c = 0; c < COPIES; c++) begin
      for (int i = 0; i < SOURCES; i++) begin
        act_next[SLICE_W*c +: SLICE_W] |=
            (source[i][SLICE_W*c +: SLICE_W] & {SLICE_W{low_pick_q[c][i]}})
          | (source[i][ACT_W/2 + SLICE_W*c +: SLICE_W] & {SLICE_W{high_pick_q[c][i]}});
        act_next[ACT_W/2 + SLICE_W*c +: SLICE_W] |=
            source[i][ACT_W/2 + SLICE_W*c +: SLICE_W] & {SLICE_W{full_pick_q[c][i]}};
      end
    end
  end

  always_ff @(posedge gclk) begin
    tile_act_data <= act_next;
  end

  // ==========================================================================
  // Write-back (result on the tile port in cycle 13)
  // ==========================================================================

  logic [2:0]  wb_layer;
  logic        wb_pass;
  logic [1:0]  wb_phase;
  logic [7:0]  wb_addr;
  logic        wb_merge;
  logic        commit;
  logic [47:0] hold;
  logic [15:0] pixel;
  logic [8:0]  merge_delay;

  assign wb_merge = (wb_layer == LAYER_H1) && wb_pass;

  always_comb begin
    case (wb_layer)
      LAYER_H1:   commit = 1'b1;
      LAYER_HEAD: commit = wb_phase == 2'd3;
      default:    commit = wb_phase[0];
    endcase
  end

  // Counters restart a cycle after the previous segment's last write
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      wb_layer <= LAYER_E1;
      wb_pass  <= 1'b0;
      wb_phase <= 2'd0;
      wb_addr  <= 8'd0;
    end else if (sched_begin) begin
      wb_layer <= sched_seg_layer;
      wb_pass  <= sched_seg_pass;
      wb_phase <= 2'd0;
      wb_addr  <= (sched_seg_layer == LAYER_HEAD) ? HEAD_BASE : 8'd0;
    end else if (tile_res_valid) begin
      wb_phase <= wb_phase + 2'd1;
      if (commit) begin
        wb_addr <= wb_addr + 8'd1;
      end
    end
  end

  // HEAD packs r and the four bits of w of one pixel
  assign pixel = {4'd0, tile_res_data[11:8], tile_res_data[7:0]};

  always_ff @(posedge gclk) begin
    if (tile_res_valid && !commit) begin
      if (wb_layer == LAYER_HEAD) begin
        case (wb_phase)
          2'd0:    hold[15:0]  <= pixel;
          2'd1:    hold[31:16] <= pixel;
          default: hold[47:32] <= pixel;
        endcase
      end else begin
        hold[31:0] <= tile_res_data;
      end
    end
  end

  // H1 pass 1 reads its word back in cycle 10 to merge it in cycle 13
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      merge_delay <= '0;
    end else begin
      merge_delay <= {merge_delay[7:0], tile_ctl_last && wb_merge};
    end
  end

  assign mr_b = merge_delay[8];

  always_comb begin
    case (wb_layer)
      LAYER_H1:   wr_data = wb_pass ? {tile_res_data, merge_data} : {32'd0, tile_res_data};
      LAYER_HEAD: wr_data = {pixel, hold};
      default:    wr_data = {tile_res_data, hold[31:0]};
    endcase
  end

  assign wr_addr = wb_addr;
  assign wr_a    = tile_res_valid && commit && (wb_layer == LAYER_DN || wb_layer == LAYER_D1);
  assign wr_b    = tile_res_valid && commit && (wb_layer == LAYER_E1 || wb_layer == LAYER_H1);
  assign wr_s    = tile_res_valid && commit && (wb_layer == LAYER_E1 || wb_layer == LAYER_HEAD);

  // ==========================================================================
  // Latency checks (design review R3)
  // ==========================================================================

  // A word's first and last reads, decoded from the schedule copy a cycle
  // before the request that makes the read
  logic word_first;
  logic word_last;
  logic wr_any;

  always_comb begin
    case (sched.layer)
      LAYER_E1:   word_first = !sched.col[0];
      LAYER_DN:   word_first = !sched.pass[0];
      LAYER_D1:   word_first = sched.pass == 2'd0;
      LAYER_HEAD: word_first = sched.col[1:0] == 2'd0;
      default:    word_first = 1'b1;
    endcase
    case (sched.layer)
      LAYER_E1:   word_last = sched.col[0];
      LAYER_DN:   word_last = sched.pass[0];
      LAYER_D1:   word_last = sched.pass == 2'd1;
      LAYER_HEAD: word_last = sched.col[1:0] == 2'd3;
      default:    word_last = 1'b1;
    endcase
  end

  assign wr_any = wr_a || wr_b || wr_s;

  // A simulation may start from random state, which the reset synchronizer
  // passes on for its first three edges, so a random low there can look like
  // a reset. The checks wait until the reset has been low on three edges in
  // a row. Only assertions read the flags, and synthesis drops them.
  /* verilator lint_off PROCASSINIT */
  bit [2:0] reset_low  = 3'b000;
  bit       reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge gclk) begin
    reset_low <= {reset_low[1:0], !core_rst_n};
    if (reset_low == 3'b111) begin
      reset_seen <= 1'b1;
    end
  end

  // Edges in a row without reset, so that a check whose window a short
  // reset cuts is passed by
  /* verilator lint_off PROCASSINIT */
  bit [5:0] run_edges = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      run_edges <= '0;
    end else if (run_edges != '1) begin
      run_edges <= run_edges + 6'd1;
    end
  end

  // The checks look back from the write, so that both simulators run them.
  // Each looks only at cycles after a reset was seen and released, because
  // the registers are unknown or random until the gated clock has seen one.
  /* verilator lint_off TICKCOUNT */

  // The tile returns a result 12 cycles after ctl_last
  result_timing: assert property (@(posedge gclk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $past(reset_seen, 12) && run_edges >= 6'd12 |-> tile_res_valid == $past(tile_ctl_last, 12));

  // A word is written 14 cycles after the port read of its last activation
  last_read_span: assert property (@(posedge gclk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $past(reset_seen, 15) && run_edges >= 6'd15
    |-> wr_any == ($past(req_last, 14) && $past(word_last, 15)));

  // and at most 32 cycles after the port read of its first
  e1_first_span: assert property (@(posedge gclk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $past(reset_seen, 32) && run_edges >= 6'd32 && $past(req_first, 31) && $past(word_first, 32)
    && $past(sched.layer, 32) == LAYER_E1 |-> wr_any);
  dn_first_span: assert property (@(posedge gclk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $past(reset_seen, 18) && run_edges >= 6'd18 && $past(req_first, 17) && $past(word_first, 18)
    && $past(sched.layer, 18) == LAYER_DN |-> wr_any);
  h1_first_span: assert property (@(posedge gclk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $past(reset_seen, 32) && run_edges >= 6'd32 && $past(req_first, 31) && $past(word_first, 32)
    && $past(sched.layer, 32) == LAYER_H1 |-> wr_any);
  d1_first_span: assert property (@(posedge gclk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $past(reset_seen, 18) && run_edges >= 6'd18 && $past(req_first, 17) && $past(word_first, 18)
    && $past(sched.layer, 18) == LAYER_D1 |-> wr_any);
  head_first_span: assert property (@(posedge gclk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $past(reset_seen, 18) && run_edges >= 6'd18 && $past(req_first, 17) && $past(word_first, 18)
    && $past(sched.layer, 18) == LAYER_HEAD |-> wr_any);

  /* verilator lint_on TICKCOUNT */

endmodule
