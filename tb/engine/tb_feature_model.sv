// ============================================================================
// tb_feature_model.sv
// Feature unit stand-in writing F0 words from an image
// ============================================================================

module tb_feature_model
  import dei_pkg::*;
#(
  parameter int FILL_CYCLES = 420
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              f0_start,
  output logic              f0_done,
  output logic              f0_we   [BANDS],
  output logic [7:0]        f0_addr [BANDS],
  output logic [ACT_W-1:0]  f0_data [BANDS]
);

  localparam int WORDS = FULL_ROWS / BANDS * FULL_COLS;

  // Band k, word a at k * 256 + a, as in a_f0.hex
  logic [ACT_W-1:0] image [BANDS * 256];

  logic active;
  int   cycle;

  // Four bands a cycle: bands 0 to 3 in even cycles, 4 to 7 in odd ones
  always @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      f0_done <= 1'b0;
      for (int k = 0; k < BANDS; k++) begin
        f0_we[k] <= 1'b0;
      end
    end else begin
      f0_done <= 1'b0;
      for (int k = 0; k < BANDS; k++) begin
        f0_we[k] <= 1'b0;
      end
      if (f0_start) begin
        active <= 1'b1;
        cycle  <= 0;
      end else if (active) begin
        cycle <= cycle + 1;
        if (cycle < 2 * WORDS) begin
          for (int k = 0; k < BANDS; k++) begin
            if (k / 4 == cycle % 2) begin
              f0_we[k]   <= 1'b1;
              f0_addr[k] <= 8'(cycle / 2);
              f0_data[k] <= image[256 * k + cycle / 2];
            end
          end
        end
        if (cycle == FILL_CYCLES - 1) begin
          f0_done <= 1'b1;
          active  <= 1'b0;
        end
      end
    end
  end

endmodule
