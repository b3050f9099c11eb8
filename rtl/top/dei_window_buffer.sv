// ============================================================================
// dei_window_buffer.sv
// Two input window buffers of two banks each
// ============================================================================

module dei_window_buffer
  import dei_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,

  // Receiver write
  input  logic                wr_en,
  input  logic                wr_sel,
  input  logic                wr_bank,
  input  logic [7:0]          wr_addr,
  input  logic [VIN_W-1:0]    wr_data,

  // Feature unit read, one address a bank
  input  logic [1:0]          feature_en,
  input  logic                feature_sel,
  input  logic [7:0]          feature_addr [2],
  output logic [VIN_W-1:0]    feature_data [2],

  // Fallback read, one address a bank
  input  logic [1:0]          fallback_en,
  input  logic                fallback_sel,
  input  logic [7:0]          fallback_addr [2],
  output logic [VIN_W-1:0]    fallback_data [2]
);

  localparam int READ_LAG = 3;

  logic [127:0] bank_rdata [2][2];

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

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Beat b of line l lies in bank 0 at word 10l + b for the previous field
  // and at word 140 + 10(l >> 1) + b for the current field's even lines, and
  // in bank 1 likewise for the next field and the current field's odd lines.
  // Bits 127 to 120 of a word are zero.
  for (genvar sel = 0; sel < 2; sel++) begin : u_buffer
    for (genvar bank = 0; bank < 2; bank++) begin : u_bank
      logic       write_hit;
      logic       feature_hit;
      logic       fallback_hit;
      logic       ce;
      logic [7:0] addr;

      assign write_hit    = wr_en && (wr_sel == sel) && (wr_bank == bank);
      assign feature_hit  = feature_en[bank] && (feature_sel == sel);
      assign fallback_hit = fallback_en[bank] && (fallback_sel == sel);
      assign ce           = write_hit || feature_hit || fallback_hit;

      always_comb begin
        if (write_hit) begin
          addr = wr_addr;
        end else if (feature_hit) begin
          addr = feature_addr[bank];
        end else begin
          addr = fallback_addr[bank];
        end
      end

      dei_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (write_hit),
        .addr  (addr),
        .wdata ({8'd0, wr_data}),
        .rdata (bank_rdata[sel][bank])
      );

      // The receiver fills only a free buffer, and the feature unit and the
      // fallback serve different tiles, so no two ports meet on one bank.
      // Immediate assertions sample alike in both simulators.
      always_ff @(posedge clk) begin
        if (core_rst_n && reset_seen) begin
          a_write_alone: assert (!(write_hit && (feature_hit || fallback_hit)));
          a_read_alone: assert (!(feature_hit && fallback_hit));
        end
      end
    end
  end

  // ==========================================================================
  // Read data return
  // ==========================================================================

  logic [READ_LAG-1:0] feature_sel_q;
  logic [READ_LAG-1:0] fallback_sel_q;

  always_ff @(posedge clk) begin
    feature_sel_q  <= {feature_sel_q[READ_LAG-2:0], feature_sel};
    fallback_sel_q <= {fallback_sel_q[READ_LAG-2:0], fallback_sel};
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      feature_data[bank]  = bank_rdata[feature_sel_q[READ_LAG-1]][bank][VIN_W-1:0];
      fallback_data[bank] = bank_rdata[fallback_sel_q[READ_LAG-1]][bank][VIN_W-1:0];
    end
  end

endmodule
