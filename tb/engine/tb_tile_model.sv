// ============================================================================
// tb_tile_model.sv
// Behavioural array tile with the port timing of dei_tile
// ============================================================================

module tb_tile_model
  import dei_pkg::*;
#(
  parameter int BAND = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        wt_load,
  input  logic [SLOT_W-1:0]           wt_slot,
  input  logic [WEIGHT_W-1:0]         wt_data,
  input  logic [SLOT_W-1:0]           ctl_slot,
  input  logic                        ctl_first,
  input  logic                        ctl_last,
  input  logic [ACT_W-1:0]            act_data,
  input  logic [COLUMNS*SCALE_W-1:0]  q_scale,
  input  logic [SHIFT_W-1:0]          q_shift,
  input  logic                        q_relu,
  input  logic [COLUMNS-1:0]          q_sat4,
  output logic                        res_valid,
  output logic [RESULT_W-1:0]         res_data
);

  // Slots may not change within this many cycles of an accumulating activation
  localparam int MARGIN = 3;

  logic [WEIGHT_W-1:0] slots [SLOTS];
  logic [SLOT_W-1:0]   slot_delay [2];
  logic [1:0]          first_delay;
  logic [1:0]          last_delay;
  logic signed [31:0]  acc [COLUMNS];
  logic signed [31:0]  capture [4][COLUMNS];
  logic [3:0]          capture_valid;
  logic [RESULT_W-1:0] result [6];
  logic [5:0]          result_valid;
  logic                open;
  int                  since_load;
  int                  since_act;

  function automatic logic [7:0] requantize(input logic signed [31:0] sum,
                                           input logic [15:0] scale,
                                           input logic [4:0] shift,
                                           input logic relu,
                                           input logic sat4);
    longint value;
    value = longint'(sum) * longint'({1'b0, scale});
    if (shift > 0) begin
      value = (value + (longint'(1) << (shift - 1))) >>> shift;
    end
    if (relu && value < 0) begin
      value = 0;
    end
    if (sat4) begin
      value = (value < 0) ? 0 : ((value > 15) ? 15 : value);
    end else begin
      value = (value < -128) ? -128 : ((value > 127) ? 127 : value);
    end
    return value[7:0];
  endfunction

  always @(posedge clk) begin
    logic signed [31:0] sum;
    logic               accumulating;
    if (!rst_n) begin
      first_delay   <= '0;
      last_delay    <= '0;
      capture_valid <= '0;
      result_valid  <= '0;
      open          <= 1'b0;
      since_load    <= 1000;
      since_act     <= 1000;
    end else begin
      // Controls, two cycles ahead of the activation
      slot_delay[0] <= ctl_slot;
      slot_delay[1] <= slot_delay[0];
      first_delay   <= {first_delay[0], ctl_first};
      last_delay    <= {last_delay[0], ctl_last};

      // Multiply and accumulate (T)
      accumulating = first_delay[1] || open;
      for (int j = 0; j < COLUMNS; j++) begin
        sum = 0;
        for (int i = 0; i < LANES; i++) begin
          sum += $signed(slots[slot_delay[1]][8 * (8 * j + i) +: 8]) * $signed(act_data[8 * i +: 8]);
        end
        capture[0][j] <= first_delay[1] ? sum : acc[j] + sum;
        acc[j]        <= first_delay[1] ? sum : acc[j] + sum;
      end
      if (first_delay[1]) begin
        open <= 1'b1;
      end
      if (last_delay[1]) begin
        open <= 1'b0;
      end
      capture_valid <= {capture_valid[2:0], last_delay[1]};
      for (int n = 1; n < 4; n++) begin
        capture[n] <= capture[n-1];
      end

      // Requantize (T+4)
      for (int j = 0; j < COLUMNS; j++) begin
        result[0][8 * j +: 8] <= requantize(capture[3][j], q_scale[SCALE_W * j +: SCALE_W],
                                            q_shift, q_relu, q_sat4[j]);
      end
      result_valid <= {result_valid[4:0], capture_valid[3]};
      for (int n = 1; n < 6; n++) begin
        result[n] <= result[n-1];
      end

      // Weight loads
      if (wt_load) begin
        slots[wt_slot] <= wt_data;
      end

      // Load and use hazard
      since_load <= wt_load ? 0 : since_load + 1;
      since_act  <= accumulating ? 0 : since_act + 1;
      if (wt_load && since_act < MARGIN) begin
        $error("tile %0d: slot %0d loaded %0d cycles after an activation", BAND, wt_slot, since_act + 1);
      end
      if (accumulating && since_load < MARGIN) begin
        $error("tile %0d: activation %0d cycles after a slot load", BAND, since_load + 1);
      end
      if (wt_load && accumulating) begin
        $error("tile %0d: slot load in the cycle of an activation", BAND);
      end
    end
  end

  assign res_valid = result_valid[5];
  assign res_data  = result[5];

endmodule
