// ============================================================================
// dei_vout_link.sv
// Registered link from the output unit to its ports
// ============================================================================

// The output unit lies between the fallback in the west column and the S
// banks, far from its ports on the east edge. Beats go east through a
// register at each end into a small buffer at the ports, and each beat that
// leaves the buffer sends a credit back through a register at each end, so
// that no logic path crosses the die. The port end also reports the tile's
// last beat taken.
module dei_vout_link
  import dei_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                   clk,

  // Output unit's end
  input  logic                   send_rst_n,
  input  logic [VOUT_W-1:0]      up_tdata,
  input  logic                   up_tvalid,
  output logic                   up_tready,
  input  logic                   up_tlast,
  input  logic [VOUT_USER_W-1:0] up_tuser,

  // Port end
  input  logic                   port_rst_n,
  output logic [VOUT_W-1:0]      vout_tdata,
  output logic                   vout_tvalid,
  input  logic                   vout_tready,
  output logic                   vout_tlast,
  output logic [VOUT_USER_W-1:0] vout_tuser,
  output logic                   tile_end
);

  localparam int BEAT_W  = VOUT_W + 1 + VOUT_USER_W;
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // A credit comes back six cycles after it is spent, so four credits carry
  // two beats in three cycles. The output unit sends at most eight beats in
  // 13 cycles, which the link does not slow.
  logic               credit_q;

  // ==========================================================================
  // Send end
  // ==========================================================================

  logic [COUNT_W-1:0] credits_q;
  logic               credit_back_q;
  logic               send_valid_q;
  logic [BEAT_W-1:0]  send_beat_q;
  logic               take;

  assign up_tready = credits_q != '0;
  assign take      = up_tvalid && up_tready;

  always_ff @(posedge clk) begin
    if (!send_rst_n) begin
      credits_q     <= COUNT_W'(DEPTH);
      credit_back_q <= 1'b0;
      send_valid_q  <= 1'b0;
    end else begin
      credit_back_q <= credit_q;
      send_valid_q  <= take;
      credits_q     <= credits_q - COUNT_W'(take) + COUNT_W'(credit_back_q);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      send_beat_q <= {up_tuser, up_tlast, up_tdata};
    end
  end

  // ==========================================================================
  // Port end
  // ==========================================================================

  logic               arrive_valid_q;
  logic [BEAT_W-1:0]  arrive_beat_q;
  logic [BEAT_W-1:0]  buffer_q [DEPTH];
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [COUNT_W-1:0] stored_q;
  logic               valid_q;
  logic               pop;

  // The head moves into the output register when that is empty or its beat
  // is taken. A transfer in the first cycle of a reset would be lost.
  assign pop         = (stored_q != '0) && (!valid_q || vout_tready);
  assign vout_tvalid = valid_q && port_rst_n;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      arrive_valid_q <= 1'b0;
      write_ptr_q    <= '0;
      read_ptr_q     <= '0;
      stored_q       <= '0;
      valid_q        <= 1'b0;
      credit_q       <= 1'b0;
      tile_end       <= 1'b0;
    end else begin
      arrive_valid_q <= send_valid_q;
      write_ptr_q    <= write_ptr_q + PTR_W'(arrive_valid_q);
      read_ptr_q     <= read_ptr_q + PTR_W'(pop);
      stored_q       <= stored_q + COUNT_W'(arrive_valid_q) - COUNT_W'(pop);
      credit_q       <= pop;
      tile_end       <= vout_tvalid && vout_tready && vout_tlast;
      if (pop) begin
        valid_q <= 1'b1;
      end else if (vout_tready) begin
        valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    arrive_beat_q <= send_beat_q;
    if (arrive_valid_q) begin
      buffer_q[write_ptr_q] <= arrive_beat_q;
    end
    if (pop) begin
      vout_tdata <= buffer_q[read_ptr_q][VOUT_W-1:0];
    end
  end

  // Flags are low in reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      vout_tlast <= 1'b0;
      vout_tuser <= '0;
    end else if (pop) begin
      {vout_tuser, vout_tlast} <= buffer_q[read_ptr_q][BEAT_W-1:VOUT_W];
    end
  end

endmodule
