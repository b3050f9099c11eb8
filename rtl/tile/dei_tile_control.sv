// ============================================================================
// dei_tile_control.sv
// Slot, clear and requantize control fanout of the tile
// ============================================================================

module dei_tile_control
  import dei_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [SLOT_W-1:0]                  ctl_slot,
  input  logic                               ctl_first,
  input  logic                               ctl_last,

  output logic [COLUMNS-1:0][1:0][SLOTS-1:0] slot_select,
  output logic [COLUMNS-1:0]                 acc_first,
  output logic [COLUMNS-1:0]                 acc_capture,
  output logic                               result_valid
);

  logic [SLOT_W-1:0] slot_early;
  logic              first_early;
  logic              last_early;
  logic [SLOTS-1:0]  slot_onehot;
  logic [3:0]        first_delay;
  logic [3:0]        last_delay;
  logic [4:0]        valid_delay;

  // Boundary registers (T-2)
  always_ff @(posedge clk) begin
    slot_early  <= ctl_slot;
    first_early <= ctl_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_early <= 1'b0;
    end else begin
      last_early <= ctl_last;
    end
  end

  // Slot decode
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_onehot[s] = (slot_early == SLOT_W'(s));
    end
  end

  // One copy of the select per half column, 32 weight bits each (T-1)
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int h = 0; h < 2; h++) begin
        slot_select[c][h] <= slot_onehot;
      end
    end
  end

  // Clear, delayed to T+3 and copied once per accumulator
  always_ff @(posedge clk) begin
    first_delay <= {first_delay[2:0], first_early};
    acc_first   <= {COLUMNS{first_delay[3]}};
  end

  // Requantize, delayed to T+3 and copied once per accumulator, then the
  // result valid to T+8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_delay  <= '0;
      acc_capture <= '0;
      valid_delay <= '0;
    end else begin
      last_delay  <= {last_delay[2:0], last_early};
      acc_capture <= {COLUMNS{last_delay[3]}};
      valid_delay <= {valid_delay[3:0], acc_capture[0]};
    end
  end

  assign result_valid = valid_delay[4];

endmodule
