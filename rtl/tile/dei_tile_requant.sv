// ============================================================================
// dei_tile_requant.sv
// Scale, shift, round, ReLU and saturation of one column
// ============================================================================

module dei_tile_requant
  import dei_pkg::*;
(
  input  logic                     clk,
  input  logic signed [ACC_W-1:0]  sum,
  input  logic [SCALE_W-1:0]       scale,
  input  logic [SHIFT_W-1:0]       shift,
  input  logic                     relu,
  input  logic                     sat4,
  output logic signed [7:0]        result
);

  localparam int PRODUCT_W = ACC_W + SCALE_W;
  localparam int HALF_W    = ACC_W / 2;
  localparam int PIECE_W   = HALF_W + 8;
  localparam int CLAMP_W   = 10;

  logic [PIECE_W-1:0]          low_low;
  logic [PIECE_W-1:0]          low_high;
  logic signed [PIECE_W-1:0]   high_low;
  logic signed [PIECE_W-1:0]   high_high;
  logic signed [PRODUCT_W-1:0] product;
  logic signed [PRODUCT_W:0]   doubled;
  logic signed [PRODUCT_W:0]   level [SHIFT_W+1];
  logic signed [PRODUCT_W:0]   shifted;
  logic signed [CLAMP_W-1:0]   clamped_next;
  logic signed [CLAMP_W-1:0]   clamped;
  logic signed [CLAMP_W:0]     rounded;
  logic signed [7:0]           result_next;

  logic [SHIFT_W-1:0]          shift_t6;
  logic [SHIFT_W-1:0]          shift_low_t7;
  logic [SHIFT_W-1:0]          shift_high_t7;
  logic                        round_t7;
  logic                        round_t8;
  logic [2:0]                  relu_delay;
  logic [2:0]                  sat4_delay;

  // Settings, delayed to their stage
  always_ff @(posedge clk) begin
    shift_t6      <= shift;
    shift_low_t7  <= shift_t6;
    shift_high_t7 <= shift_t6;
    round_t7      <= (shift_t6 != '0);
    round_t8      <= round_t7;
    relu_delay    <= {relu_delay[1:0], relu};
    sat4_delay    <= {sat4_delay[1:0], sat4};
  end

  // Scale multiply, four pieces of 16 x 8 bits (T+5)
  always_ff @(posedge clk) begin
    low_low   <= sum[HALF_W-1:0] * scale[7:0];
    low_high  <= sum[HALF_W-1:0] * scale[15:8];
    high_low  <= $signed(sum[ACC_W-1:HALF_W]) * $signed({1'b0, scale[7:0]});
    high_high <= $signed(sum[ACC_W-1:HALF_W]) * $signed({1'b0, scale[15:8]});
  end

  // Scale multiply, pieces summed (T+6)
  always_ff @(posedge clk) begin
    product <= $signed({{(PRODUCT_W - PIECE_W){1'b0}}, low_low})
             + $signed({{(PRODUCT_W - PIECE_W - 8){1'b0}}, low_high, 8'b0})
             + (PRODUCT_W'(high_low) <<< HALF_W)
             + (PRODUCT_W'(high_high) <<< (HALF_W + 8));
  end

  // Shift right by the layer shift less one, keeping one fraction bit for the
  // rounding in the next stage. With shift 0 the doubled product comes back
  // whole and no rounding is added.
  assign doubled = {product, 1'b0};

  // Each half of the shifter has its own copy of the shift, which keeps every
  // select bit under 32 loads.
  always_comb begin
    level[0] = doubled;
    for (int k = 0; k < SHIFT_W; k++) begin
      for (int b = 0; b <= PRODUCT_W; b++) begin
        if ((b < PRODUCT_W / 2) ? shift_low_t7[k] : shift_high_t7[k]) begin
          level[k+1][b] = level[k][(b + 2 ** k > PRODUCT_W) ? PRODUCT_W : b + 2 ** k];
        end else begin
          level[k+1][b] = level[k][b];
        end
      end
    end
  end

  assign shifted = level[SHIFT_W];

  // Values outside the clamp range saturate in every mode, so the narrow
  // clamp gives the same result as the full width.
  always_comb begin
    if (shifted > (PRODUCT_W + 1)'(2 ** (CLAMP_W - 1) - 1)) begin
      clamped_next = CLAMP_W'(2 ** (CLAMP_W - 1) - 1);
    end else if (shifted < -(PRODUCT_W + 1)'(2 ** (CLAMP_W - 1))) begin
      clamped_next = CLAMP_W'(-(2 ** (CLAMP_W - 1)));
    end else begin
      clamped_next = shifted[CLAMP_W-1:0];
    end
  end

  // Shift and clamp (T+7)
  always_ff @(posedge clk) begin
    clamped <= clamped_next;
  end

  // Round half up, ReLU and saturation (T+8)
  assign rounded = ((CLAMP_W + 1)'(clamped) + $signed({{CLAMP_W{1'b0}}, round_t8})) >>> 1;

  always_comb begin
    if (relu_delay[2] && rounded < 0) begin
      result_next = '0;
    end else if (sat4_delay[2]) begin
      if (rounded < 0) begin
        result_next = '0;
      end else if (rounded > 15) begin
        result_next = 8'sd15;
      end else begin
        result_next = rounded[7:0];
      end
    end else begin
      if (rounded < -128) begin
        result_next = -8'sd128;
      end else if (rounded > 127) begin
        result_next = 8'sd127;
      end else begin
        result_next = rounded[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    result <= result_next;
  end

endmodule
