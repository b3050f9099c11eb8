// ============================================================================
// dei_video_pixel.sv
// Fallback arithmetic of one pixel, three stages
// ============================================================================

module dei_video_pixel
  import dei_pkg::*;
#(
  parameter bit ORIGINAL_ROWS = 1'b1,
  parameter bit FEATURES      = 1'b1
)
(
  input  logic                       clk,

  // Row and threshold
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       original,
  input  logic [PIXEL_W-1:0]         threshold,

  // Original row
  input  logic [PIXEL_W-1:0]         current_luma,
  input  logic [PIXEL_W-1:0]         current_chroma,
  // verilator lint_on UNUSEDSIGNAL

  // Interpolated row, columns C - 1, C and C + 1 in elements 0 to 2
  input  logic [PIXEL_W-1:0]         prev_luma,
  input  logic [PIXEL_W-1:0]         prev_chroma,
  input  logic [PIXEL_W-1:0]         next_luma,
  input  logic [PIXEL_W-1:0]         next_chroma,
  input  logic [2:0][PIXEL_W-1:0]    above_luma,
  input  logic [PIXEL_W-1:0]         above_chroma,
  input  logic [2:0][PIXEL_W-1:0]    below_luma,
  input  logic [PIXEL_W-1:0]         below_chroma,

  // Results, three cycles after the inputs. The last four exist only with
  // FEATURES and read zero without. The direction d* is 2'b11 for -1, 2'b00
  // for 0 and 2'b01 for +1.
  output logic [PIXEL_W-1:0]         luma,
  output logic [PIXEL_W-1:0]         chroma,
  output logic [PIXEL_W-1:0]         weave_luma,
  output logic [PIXEL_W-1:0]         motion,
  output logic                       moving,
  output logic [1:0]                 direction
);

  // The synthesis flow keeps every register, so the original-row path and
  // the F0 outputs are built only where they are used.

  // ==========================================================================
  // Stage 1: differences and rounded means
  // ==========================================================================

  // Both differences are formed so that the absolute value in stage 2 is a
  // select, not a negation after a subtraction.
  typedef struct packed {
    logic [PIXEL_W:0] a_minus_b;
    logic [PIXEL_W:0] b_minus_a;
  } difference_t;

  function automatic difference_t difference(input logic [PIXEL_W-1:0] a,
                                             input logic [PIXEL_W-1:0] b);
    difference_t result;
    result.a_minus_b = {1'b0, a} - {1'b0, b};
    result.b_minus_a = {1'b0, b} - {1'b0, a};
    return result;
  endfunction

  function automatic logic [PIXEL_W-1:0] magnitude(input difference_t value);
    return value.a_minus_b[PIXEL_W] ? value.b_minus_a[PIXEL_W-1:0] : value.a_minus_b[PIXEL_W-1:0];
  endfunction

  function automatic logic [PIXEL_W-1:0] mean(input logic [PIXEL_W-1:0] a,
                                              input logic [PIXEL_W-1:0] b);
    return PIXEL_W'(({1'b0, a} + {1'b0, b} + 1'b1) >> 1);
  endfunction

  difference_t [2:0]        edge_difference_q;
  logic [2:0][PIXEL_W-1:0]  edge_mean_q;
  difference_t              motion_difference_q;
  logic [PIXEL_W-1:0]       weave_luma_q;
  logic [PIXEL_W-1:0]       weave_chroma_q;
  logic [PIXEL_W-1:0]       vertical_chroma_q;

  // Direction d = index - 1 pairs above C + d with below C - d
  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      edge_difference_q[index] <= difference(above_luma[index], below_luma[2 - index]);
      edge_mean_q[index]       <= mean(above_luma[index], below_luma[2 - index]);
    end
    motion_difference_q <= difference(prev_luma, next_luma);
    weave_luma_q        <= mean(prev_luma, next_luma);
    weave_chroma_q      <= mean(prev_chroma, next_chroma);
    vertical_chroma_q   <= mean(above_chroma, below_chroma);
  end

  // Original rows pass their own values through the three stages
  logic                     original_2q;
  logic [PIXEL_W-1:0]       current_luma_2q;
  logic [PIXEL_W-1:0]       current_chroma_2q;
  logic                     original_q;

  if (ORIGINAL_ROWS) begin : u_original
    logic [PIXEL_W-1:0] current_luma_q;
    logic [PIXEL_W-1:0] current_chroma_q;

    always_ff @(posedge clk) begin
      original_q    <= original;
      current_luma_q    <= current_luma;
      current_chroma_q  <= current_chroma;
      original_2q   <= original_q;
      current_luma_2q   <= current_luma_q;
      current_chroma_2q <= current_chroma_q;
    end
  end else begin : u_interpolated_only
    assign original_q    = 1'b0;
    assign original_2q   = 1'b0;
    assign current_luma_2q   = '0;
    assign current_chroma_2q = '0;
  end

  // ==========================================================================
  // Stage 2: magnitudes and comparisons
  // ==========================================================================

  logic [2:0][PIXEL_W-1:0]  edge_error;
  logic [PIXEL_W-1:0]       motion_d;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      edge_error[index] = magnitude(edge_difference_q[index]);
    end
    motion_d = magnitude(motion_difference_q);
  end

  logic                     moving_q;
  logic                     centre_best_q;
  logic                     left_best_q;
  logic [2:0][PIXEL_W-1:0]  edge_mean_2q;
  logic [PIXEL_W-1:0]       weave_luma_2q;
  logic [PIXEL_W-1:0]       weave_chroma_2q;
  logic [PIXEL_W-1:0]       vertical_chroma_2q;

  always_ff @(posedge clk) begin
    moving_q           <= !original_q && (motion_d > threshold);
    centre_best_q      <= (edge_error[1] <= edge_error[0]) && (edge_error[1] <= edge_error[2]);
    left_best_q        <= edge_error[0] <= edge_error[2];
    edge_mean_2q       <= edge_mean_q;
    weave_luma_2q      <= weave_luma_q;
    weave_chroma_2q    <= weave_chroma_q;
    vertical_chroma_2q <= vertical_chroma_q;
  end

  // ==========================================================================
  // Stage 3: edge direction and selection
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]               direction_d;
  // verilator lint_on UNUSEDSIGNAL
  logic [PIXEL_W-1:0]       edge_luma;

  always_comb begin
    if (centre_best_q) begin
      direction_d = 2'b00;
      edge_luma   = edge_mean_2q[1];
    end else if (left_best_q) begin
      direction_d = 2'b11;
      edge_luma   = edge_mean_2q[0];
    end else begin
      direction_d = 2'b01;
      edge_luma   = edge_mean_2q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (original_2q) begin
      luma   <= current_luma_2q;
      chroma <= current_chroma_2q;
    end else begin
      luma   <= moving_q ? edge_luma : weave_luma_2q;
      chroma <= moving_q ? vertical_chroma_2q : weave_chroma_2q;
    end
  end

  if (FEATURES) begin : u_features
    logic [PIXEL_W-1:0] motion_q;

    always_ff @(posedge clk) begin
      motion_q   <= motion_d;
      motion     <= motion_q;
      moving     <= moving_q;
      direction  <= direction_d;
      weave_luma <= original_2q ? current_luma_2q : weave_luma_2q;
    end
  end else begin : u_no_features
    assign motion     = '0;
    assign moving     = 1'b0;
    assign direction  = 2'b00;
    assign weave_luma = '0;
  end

endmodule
