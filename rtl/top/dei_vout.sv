// ============================================================================
// dei_vout.sv
// Blend and video output stream
// ============================================================================

module dei_vout
  import dei_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst_n,

  // Engine
  input  logic                              out_start,
  input  logic                              out_buf,
  input  logic                              out_parity,
  input  logic [PIXEL_W-1:0]                out_motion_th,
  input  logic [TILE_NUM_W-1:0]             out_tile,
  output logic                              out_done,
  output logic                              out_done_buf,

  // Set S read
  output logic                              out_s_re,
  output logic [2:0]                        out_s_bank,
  output logic [6:0]                        out_s_addr,
  input  logic [ACT_W-1:0]                  out_s_rdata,

  // Fallback
  output logic                              fb_start,
  output logic                              fb_buf,
  output logic                              fb_parity,
  output logic [PIXEL_W-1:0]                fb_motion_th,
  output logic                              fb_req_valid,
  output logic [3:0]                        fb_req_row,
  output logic [3:0]                        fb_req_quad,
  input  logic                              fb_req_ready,
  input  logic [VOUT_PIXELS-1:0][PIXEL_W-1:0] fb_luma,
  input  logic [VOUT_PIXELS-1:0][PIXEL_W-1:0] fb_chroma,

  // AXI4-Stream master
  output logic [VOUT_W-1:0]                 vout_tdata,
  output logic                              vout_tvalid,
  input  logic                              vout_tready,
  output logic                              vout_tlast,
  output logic [VOUT_USER_W-1:0]            vout_tuser
);

  localparam int QUADS            = OUT_COLS / VOUT_PIXELS;
  localparam int HEAD_BASE        = 96;
  localparam int FALLBACK_LATENCY = 10;
  localparam int WRITE_LAG        = FALLBACK_LATENCY + 1;

  // The S word is read early, so that r x w is ready when FY arrives. The
  // word returns three cycles after the read and takes two product stages.
  localparam int S_ISSUE_LAG      = WRITE_LAG - 6;

  // A request holds a credit from the cycle it is taken until its beat moves
  // to the output register, 13 cycles at the least. Eight entries give 8 requests in 13
  // cycles, above the fallback's rate of 12 in 23 on an interpolated row.
  localparam int SKID_DEPTH       = 8;
  localparam int SKID_PTR_W       = $clog2(SKID_DEPTH);
  localparam int SKID_COUNT_W     = $clog2(SKID_DEPTH + 1);

  // ==========================================================================
  // Tile copy
  // ==========================================================================

  logic                   issuing_q;
  logic [TILE_NUM_W-1:0]  tile_q;

  always_ff @(posedge clk) begin
    if (out_start) begin
      out_done_buf <= out_buf;
      fb_buf       <= out_buf;
      fb_parity    <= out_parity;
      fb_motion_th <= out_motion_th;
      tile_q       <= out_tile;
    end
  end

  // A simulation may start from random state, which the reset synchronizer
  // passes on for its first three edges, so a random low there can look like
  // a reset. The checks wait until the reset has been low on three edges in
  // a row. Only assertions read the flags, and synthesis drops them.
  /* verilator lint_off PROCASSINIT */
  bit [2:0] reset_low  = 3'b000;
  bit       reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_low <= {reset_low[1:0], !core_rst_n};
    if (reset_low == 3'b111) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && reset_seen) begin
      a_start: assert (!(out_start && issuing_q));
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic                    accept;
  logic                    last_request;
  logic [SKID_COUNT_W-1:0] occupancy_q;
  logic                    pop;

  assign fb_req_valid = issuing_q && (occupancy_q < SKID_COUNT_W'(SKID_DEPTH));
  assign accept       = fb_req_valid && fb_req_ready;
  assign last_request = (fb_req_row == 4'(OUT_ROWS - 1)) && (fb_req_quad == 4'(QUADS - 1));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issuing_q   <= 1'b0;
      fb_start    <= 1'b0;
      occupancy_q <= '0;
    end else begin
      fb_start    <= out_start;
      case ({accept, pop})
        2'b10:   occupancy_q <= occupancy_q + 1'b1;
        2'b01:   occupancy_q <= occupancy_q - 1'b1;
        default: occupancy_q <= occupancy_q;
      endcase
      // Requests begin once the fallback holds the tile copy
      if (fb_start) begin
        issuing_q <= 1'b1;
      end else if (accept && last_request) begin
        issuing_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_start) begin
      fb_req_row  <= 4'd0;
      fb_req_quad <= 4'd0;
    end else if (accept) begin
      if (fb_req_quad == 4'(QUADS - 1)) begin
        fb_req_quad <= 4'd0;
        fb_req_row  <= fb_req_row + 4'd1;
      end else begin
        fb_req_quad <= fb_req_quad + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // The S read is issued so that r and w arrive with the fallback result
  logic [WRITE_LAG:1]  taken_q;
  logic [2:0]          s_bank_q [1:S_ISSUE_LAG-1];
  logic [6:0]          s_addr_q [1:S_ISSUE_LAG-1];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      taken_q  <= '0;
      out_s_re <= 1'b0;
    end else begin
      taken_q  <= {taken_q[WRITE_LAG-1:1], accept};
      out_s_re <= taken_q[S_ISSUE_LAG-1];
    end
  end

  always_ff @(posedge clk) begin
    s_bank_q[1] <= fb_req_row[3:1];
    s_addr_q[1] <= 7'(HEAD_BASE + (fb_req_row[0] ? QUADS : 0) + fb_req_quad);
    for (int lag = 2; lag < S_ISSUE_LAG; lag++) begin
      s_bank_q[lag] <= s_bank_q[lag - 1];
      s_addr_q[lag] <= s_addr_q[lag - 1];
    end
    out_s_bank <= s_bank_q[S_ISSUE_LAG-1];
    out_s_addr <= s_addr_q[S_ISSUE_LAG-1];
  end

  // ==========================================================================
  // Blend
  // ==========================================================================

  // FY + ((4wr + 8) >>> 4) equals FY + ((wr + 2) >>> 2). The product is
  // formed from two halves of w, r x w[1:0] and r x w[3:2].
  logic [ACT_W-1:0]                        s_word_q;
  logic [VOUT_PIXELS-1:0][9:0]             low_product_q;
  logic [VOUT_PIXELS-1:0][9:0]             high_product_q;
  logic [VOUT_PIXELS-1:0][PIXEL_W-1:0]     delta_q;
  logic [VOUT_PIXELS-1:0][PIXEL_W-1:0]     luma_q;
  logic [VOUT_PIXELS-1:0][PIXEL_W-1:0]     chroma_q;

  function automatic logic signed [9:0] partial_product(input logic signed [7:0] residual,
                                                        input logic [1:0] weight);
    case (weight)
      2'd0:    return 10'sd0;
      2'd1:    return 10'(residual);
      2'd2:    return 10'(residual) <<< 1;
      default: return 10'(residual) + (10'(residual) <<< 1);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    s_word_q <= out_s_rdata;
    for (int pixel = 0; pixel < VOUT_PIXELS; pixel++) begin
      logic signed [7:0]  residual;
      logic        [3:0]  weight;
      residual = s_word_q[16*pixel +: 8];
      weight   = s_word_q[16*pixel + 8 +: 4];
      low_product_q[pixel]  <= partial_product(residual, weight[1:0]);
      high_product_q[pixel] <= partial_product(residual, weight[3:2]);
      delta_q[pixel]        <= PIXEL_W'((13'($signed(low_product_q[pixel])) +
                                         (13'($signed(high_product_q[pixel])) <<< 2) + 13'sd2) >>> 2);
    end

    // The fallback lies at the far side of the block, so its result is
    // registered on arrival.
    luma_q   <= fb_luma;
    chroma_q <= fb_chroma;
  end

  // The sum is stored unclamped and clamped on its way to the output
  // register, which leaves the blend stage a single adder.
  localparam int SUM_W  = PIXEL_W + 2;
  localparam int ENTRY_W = VOUT_PIXELS * (SUM_W + PIXEL_W);

  logic [ENTRY_W-1:0] entry;

  always_comb begin
    for (int pixel = 0; pixel < VOUT_PIXELS; pixel++) begin
      logic [SUM_W-1:0] sum;
      sum = {2'b00, luma_q[pixel]} + {{2{delta_q[pixel][PIXEL_W-1]}}, delta_q[pixel]};
      entry[(SUM_W + PIXEL_W)*pixel +: SUM_W + PIXEL_W] = {chroma_q[pixel], sum};
    end
  end

  function automatic logic [VOUT_W-1:0] clamped_beat(input logic [ENTRY_W-1:0] stored);
    logic [VOUT_W-1:0] result;
    for (int pixel = 0; pixel < VOUT_PIXELS; pixel++) begin
      logic [SUM_W-1:0]   sum;
      logic [PIXEL_W-1:0] chroma;
      logic [PIXEL_W-1:0] luma;
      {chroma, sum} = stored[(SUM_W + PIXEL_W)*pixel +: SUM_W + PIXEL_W];
      if (sum[SUM_W-1]) begin
        luma = '0;
      end else if (sum[PIXEL_W]) begin
        luma = '1;
      end else begin
        luma = sum[PIXEL_W-1:0];
      end
      result[2*PIXEL_W*pixel +: 2*PIXEL_W] = {chroma, luma};
    end
    return result;
  endfunction

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic [ENTRY_W-1:0]           skid_q [SKID_DEPTH];
  logic [SKID_PTR_W-1:0]        write_ptr_q;
  logic [SKID_PTR_W-1:0]        read_ptr_q;
  logic [SKID_COUNT_W-1:0]      stored_q;
  logic [SKID_COUNT_W-1:0]      stored_after_push;
  logic                         push;
  logic                         valid_q;
  logic [$clog2(OUT_BEATS)-1:0] beat_count_q;

  // The buffer's head moves into the output register when that is empty or
  // its beat is taken
  assign push              = taken_q[WRITE_LAG];
  assign pop               = (stored_q != '0) && (!valid_q || vout_tready);
  assign stored_after_push = stored_q + SKID_COUNT_W'(push);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      stored_q    <= '0;
    end else begin
      stored_q    <= pop ? stored_after_push - 1'b1 : stored_after_push;
      write_ptr_q <= write_ptr_q + SKID_PTR_W'(push);
      read_ptr_q  <= read_ptr_q + SKID_PTR_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_q[write_ptr_q] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && reset_seen) begin
      a_room: assert (!push || stored_q < SKID_COUNT_W'(SKID_DEPTH));
      a_credit: assert (occupancy_q <= SKID_COUNT_W'(SKID_DEPTH));
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // A transfer in the first cycle of a reset would be lost
  assign vout_tvalid = valid_q && core_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_q      <= 1'b0;
      beat_count_q <= '0;
      out_done     <= 1'b0;
    end else begin
      out_done <= vout_tvalid && vout_tready && vout_tlast;
      if (pop) begin
        valid_q      <= 1'b1;
        beat_count_q <= (beat_count_q == ($clog2(OUT_BEATS))'(OUT_BEATS - 1)) ? '0 : beat_count_q + 1'b1;
      end else if (vout_tready) begin
        valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      vout_tdata <= clamped_beat(skid_q[read_ptr_q]);
    end
  end

  // Flags are low in reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      vout_tlast <= 1'b0;
      vout_tuser <= '0;
    end else if (pop) begin
      vout_tlast <= beat_count_q == ($clog2(OUT_BEATS))'(OUT_BEATS - 1);
      vout_tuser <= {tile_q, beat_count_q == '0};
    end
  end

endmodule
