// ============================================================================
// dei_sequencer.sv
// Tile and layer schedule of the network engine
// ============================================================================

module dei_sequencer
  import dei_pkg::*;
  import dei_engine_pkg::*;
(
  input  logic                  gclk,
  input  logic                  core_rst_n,

  // Window
  input  logic                  win_ready,
  input  logic                  win_buf,
  input  logic                  win_parity,
  input  logic [TILE_NUM_W-1:0] win_tile,
  output logic                  win_take,

  // Configuration
  input  logic                  cfg_enable,
  input  logic [PIXEL_W-1:0]    cfg_motion_th,
  input  logic [31:0]           cfg_layer [LAYERS],
  input  logic [15:0]           cfg_sat4 [LAYERS],
  input  logic                  wt_wr_req,

  // Status
  output logic                  busy,
  output logic                  gate_busy,
  output logic                  tile_done,

  // Feature unit
  output logic                  f0_start,
  output logic                  f0_buf,
  output logic                  f0_parity,
  output logic [PIXEL_W-1:0]    f0_motion_th,
  input  logic                  f0_done,
  output logic                  f0_window,

  // Output unit
  output logic                  out_start,
  output logic                  out_buf,
  output logic                  out_parity,
  output logic [PIXEL_W-1:0]    out_motion_th,
  output logic [TILE_NUM_W-1:0] out_tile,
  input  logic                  out_done,
  output logic                  out_window,

  // Weight path
  output logic                  load_start,
  output logic [7:0]            load_base,
  output logic [4:0]            load_count,
  output logic [7:0]            load_scale,
  input  logic                  load_done,
  output logic [SHIFT_W-1:0]    q_shift,
  output logic                  q_relu,
  output logic [15:0]           q_sat4,

  // Schedule
  output step_t                 step,
  output logic                  seg_start,
  output logic [2:0]            seg_layer,
  output logic                  seg_pass
);

  // ==========================================================================
  // Drain timing
  // ==========================================================================

  // The drain count is 0 in the cycle after a segment's last step (cycle s).
  // That step's tile sees its last activation at s + 6 and its scale is
  // selected at s + 8, so the next load may start at s + 4. Its last write is
  // on the bank port at s + 16, so the next segment begins at s + 16 (the
  // feeders reset their write counters a cycle later) and steps from s + 17.
  // HEAD's S words are written by the end of s + 17, so out_start at s + 17
  // lets the output unit's first read reach the macro at s + 18.
  localparam logic [3:0] LOAD_AT  = 4'd2;
  localparam logic [3:0] BEGIN_AT = 4'd14;
  localparam logic [3:0] RUN_AT   = 4'd15;

  // ==========================================================================
  // Loop limits
  // ==========================================================================

  typedef struct packed {
    logic [1:0] row;
    logic [5:0] col;
    logic [1:0] pass;
    logic       grp;
    logic [1:0] hi;
    logic [1:0] lo;
  } limit_t;

  function automatic limit_t limits(input logic [2:0] layer);
    limit_t m;
    case (layer)
      LAYER_E1: m = '{row: 2'd2, col: 6'd55, pass: 2'd0, grp: 1'b0, hi: 2'd2, lo: 2'd2};
      LAYER_DN: m = '{row: 2'd1, col: 6'd27, pass: 2'd3, grp: 1'b0, hi: 2'd0, lo: 2'd1};
      LAYER_H1: m = '{row: 2'd1, col: 6'd27, pass: 2'd0, grp: 1'b1, hi: 2'd2, lo: 2'd2};
      LAYER_D1: m = '{row: 2'd1, col: 6'd47, pass: 2'd1, grp: 1'b1, hi: 2'd0, lo: 2'd0};
      default:  m = '{row: 2'd1, col: 6'd47, pass: 2'd0, grp: 1'b0, hi: 2'd0, lo: 2'd0};
    endcase
    return m;
  endfunction

  function automatic logic [2:0] layer_of(input logic [2:0] segment);
    case (segment)
      SEG_E1:    return LAYER_E1;
      SEG_DN:    return LAYER_DN;
      SEG_H1_P0: return LAYER_H1;
      SEG_H1_P1: return LAYER_H1;
      SEG_D1:    return LAYER_D1;
      default:   return LAYER_HEAD;
    endcase
  endfunction

  function automatic logic [4:0] slots_of(input logic [2:0] segment);
    case (segment)
      SEG_E1:    return 5'd9;
      SEG_DN:    return 5'd8;
      SEG_H1_P0: return 5'd18;
      SEG_H1_P1: return 5'd18;
      SEG_D1:    return 5'd4;
      default:   return 5'd1;
    endcase
  endfunction

  // ==========================================================================
  // Step arithmetic
  // ==========================================================================

  // Loops nest as row, col, pass, grp, hi, lo. H1 keeps its segment's pass.
  function automatic step_t step_first(input logic [2:0] segment);
    step_t s;
    s       = '0;
    s.valid = 1'b1;
    s.layer = layer_of(segment);
    s.pass  = {1'b0, segment == SEG_H1_P1};
    s.first = 1'b1;
    s.last  = segment == SEG_HEAD;
    return s;
  endfunction

  function automatic step_t step_next(input step_t s);
    limit_t m;
    step_t  n;
    logic   carry;
    m     = limits(s.layer);
    n     = s;
    carry = 1'b1;

    if (s.lo != m.lo) begin
      n.lo  = s.lo + 2'd1;
      carry = 1'b0;
    end else begin
      n.lo = 2'd0;
    end

    if (carry) begin
      if (s.hi != m.hi) begin
        n.hi  = s.hi + 2'd1;
        carry = 1'b0;
      end else begin
        n.hi = 2'd0;
      end
    end

    if (carry) begin
      if (s.grp != m.grp) begin
        n.grp = 1'b1;
        carry = 1'b0;
      end else begin
        n.grp = 1'b0;
      end
    end

    if (carry && m.pass != 2'd0) begin
      if (s.pass != m.pass) begin
        n.pass = s.pass + 2'd1;
        carry  = 1'b0;
      end else begin
        n.pass = 2'd0;
      end
    end

    if (carry) begin
      if (s.col != m.col) begin
        n.col = s.col + 6'd1;
        carry = 1'b0;
      end else begin
        n.col = 6'd0;
      end
    end

    if (carry) begin
      n.row = (s.row != m.row) ? s.row + 2'd1 : 2'd0;
    end

    n.first = (n.grp == 1'b0) && (n.hi == 2'd0) && (n.lo == 2'd0);
    n.last  = (n.grp == m.grp) && (n.hi == m.hi) && (n.lo == m.lo);
    return n;
  endfunction

  // ==========================================================================
  // Tile copy of the configuration
  // ==========================================================================

  logic [SHIFT_W-1:0]    shift_copy [LAYERS];
  logic                  relu_copy  [LAYERS];
  logic [7:0]            wbase_copy [LAYERS];
  logic [7:0]            h1_late_base;
  logic [7:0]            sbase_copy [LAYERS];
  logic [15:0]           sat4_copy  [LAYERS];
  logic                  buf_copy;
  logic                  parity_copy;
  logic [PIXEL_W-1:0]    th_copy;
  logic [TILE_NUM_W-1:0] tile_copy;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_FILL,
    ST_RUN,
    ST_DRAIN
  } state_t;

  state_t     state;
  logic [2:0] seg;
  logic [2:0] seg_layer_q;
  logic       seg_pass_q;
  logic [3:0] drain;
  logic       final_drain;
  logic       f0_seen;
  logic       load_seen;
  logic       start;
  logic       seg_end;
  logic       go;
  logic       next_load;
  logic       next_begin;
  logic       finish;
  logic [2:0] layer;

  assign layer = layer_of(seg);

  assign start = (state == ST_IDLE) && win_ready && cfg_enable && !wt_wr_req;

  always_ff @(posedge gclk) begin
    if (start) begin
      for (int l = 0; l < LAYERS; l++) begin
        shift_copy[l] <= cfg_layer[l][4:0];
        relu_copy[l]  <= cfg_layer[l][8];
        wbase_copy[l] <= cfg_layer[l][23:16];
        sbase_copy[l] <= cfg_layer[l][31:24];
        sat4_copy[l]  <= cfg_sat4[l];
      end
      h1_late_base <= cfg_layer[LAYER_H1][23:16] + 8'(SLOTS);
      buf_copy    <= win_buf;
      parity_copy <= win_parity;
      th_copy     <= cfg_motion_th;
      tile_copy   <= win_tile;
    end
  end

  assign f0_buf       = buf_copy;
  assign f0_parity    = parity_copy;
  assign f0_motion_th = th_copy;

  // ==========================================================================
  // Tile and segment state
  // ==========================================================================

  limit_t step_limit;

  assign step_limit = limits(step.layer);
  assign seg_end    = step.valid
                   && (step.row == step_limit.row) && (step.col == step_limit.col)
                   && (step_limit.pass == 2'd0 || step.pass == step_limit.pass)
                   && (step.grp == step_limit.grp) && (step.hi == step_limit.hi)
                   && (step.lo == step_limit.lo);
  assign next_load  = (state == ST_DRAIN) && (drain == LOAD_AT) && !final_drain;
  assign next_begin = (state == ST_DRAIN) && (drain == BEGIN_AT) && !final_drain;
  assign finish     = (state == ST_DRAIN) && (drain == RUN_AT) && final_drain;

  always_comb begin
    go = 1'b0;
    if (state == ST_FILL) begin
      go = f0_seen && load_seen && !out_window;
    end else if (state == ST_DRAIN) begin
      go = (drain == RUN_AT) && !final_drain && load_seen;
    end
  end

  // The feeders take the segment's layer and pass from registers of their
  // own, which follow seg, because the feeders lie up to 450 um away.
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      state       <= ST_IDLE;
      seg         <= SEG_E1;
      seg_layer_q <= LAYER_E1;
      seg_pass_q  <= 1'b0;
      drain       <= '0;
      final_drain <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start) begin
            state       <= ST_FILL;
            seg         <= SEG_E1;
            seg_layer_q <= LAYER_E1;
            seg_pass_q  <= 1'b0;
          end
        end
        ST_FILL: begin
          if (go) begin
            state <= ST_RUN;
          end
        end
        ST_RUN: begin
          if (seg_end) begin
            state       <= ST_DRAIN;
            drain       <= '0;
            final_drain <= seg == SEG_HEAD;
            if (seg != SEG_HEAD) begin
              seg         <= seg + 3'd1;
              seg_layer_q <= layer_of(seg + 3'd1);
              seg_pass_q  <= seg + 3'd1 == SEG_H1_P1;
            end
          end
        end
        default: begin
          if (drain != RUN_AT) begin
            drain <= drain + 4'd1;
          end
          if (go) begin
            state <= ST_RUN;
          end else if (finish) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // Step generator
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      step <= '0;
    end else if (go) begin
      step <= step_first(seg);
    end else if (step.valid) begin
      step <= seg_end ? '0 : step_next(step);
    end
  end

  // ==========================================================================
  // Pulses and windows
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      win_take   <= 1'b0;
      f0_start   <= 1'b0;
      load_start <= 1'b0;
      seg_start  <= 1'b0;
      out_start  <= 1'b0;
      f0_window  <= 1'b0;
      out_window <= 1'b0;
      f0_seen    <= 1'b0;
      load_seen  <= 1'b0;
    end else begin
      win_take   <= start;
      f0_start   <= start;
      load_start <= win_take || next_load;
      seg_start  <= start || next_begin;
      out_start  <= finish;

      if (start) begin
        f0_window <= 1'b1;
      end else if (f0_done) begin
        f0_window <= 1'b0;
      end

      if (finish) begin
        out_window <= 1'b1;
      end else if (out_done) begin
        out_window <= 1'b0;
      end

      if (start) begin
        f0_seen <= 1'b0;
      end else if (f0_done && f0_window) begin
        f0_seen <= 1'b1;
      end

      if (start || next_load) begin
        load_seen <= 1'b0;
      end else if (load_done) begin
        load_seen <= 1'b1;
      end
    end
  end

  assign busy      = (state != ST_IDLE) || out_window;
  assign tile_done = out_done && out_window;

  // Copy of busy for the root gate's enable flop, which is clocked ahead of
  // the tree. It is registered from the next state, so it equals busy in
  // every cycle, and is placed beside the gate instead of with the state.
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      gate_busy <= 1'b0;
    end else begin
      gate_busy <= (state != ST_IDLE) || start || (out_window && !out_done);
    end
  end

  // The check waits until the reset has been low on three edges in a row,
  // because a simulation may start from random state, which the reset
  // synchronizer passes on for its first edges. Only the assertion reads the
  // flags, and synthesis drops them.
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

  gate_copy: assert property (@(posedge gclk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    gate_busy == busy);

  // ==========================================================================
  // Segment settings
  // ==========================================================================

  // Registered for the route to the weight memories. A load starts at least
  // a cycle after seg changes, so they are always current.
  always_ff @(posedge gclk) begin
    load_base  <= (seg == SEG_H1_P1) ? h1_late_base : wbase_copy[layer];
    load_count <= slots_of(seg);
    load_scale <= sbase_copy[layer];
  end

  assign seg_layer  = seg_layer_q;
  assign seg_pass   = seg_pass_q;

  // Taken while seg_start is high, after the previous segment's last scale
  // selection and before the new segment's first.
  always_ff @(posedge gclk) begin
    if (seg_start) begin
      q_shift <= shift_copy[layer];
      q_relu  <= relu_copy[layer];
      q_sat4  <= sat4_copy[layer];
    end
  end

  // Output copy, held from out_start until out_done
  always_ff @(posedge gclk) begin
    if (finish) begin
      out_buf       <= buf_copy;
      out_parity    <= parity_copy;
      out_motion_th <= th_copy;
      out_tile      <= tile_copy;
    end
  end

endmodule
