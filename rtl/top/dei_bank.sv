// ============================================================================
// dei_bank.sv
// Banks A, B and S of one band with their ports
// ============================================================================

module dei_bank
  import dei_pkg::*;
  import dei_engine_pkg::*;
(
  input  logic              gclk,
  input  logic              core_rst_n,

  // Feature unit, set A
  input  logic              f0_window,
  input  logic              f0_we,
  input  logic [7:0]        f0_addr,
  input  logic [ACT_W-1:0]  f0_data,

  // Output unit, set S
  input  logic              out_re,
  input  logic [6:0]        out_addr,

  // Reads of feeders BAND-1, BAND and BAND+1, one-hot
  input  logic [2:0]        rd_a,
  input  logic [2:0]        rd_b,
  input  logic [2:0]        rd_s,
  input  logic [7:0]        rd_addr [3],

  // Own feeder's write-back and merge read
  input  logic              wr_a,
  input  logic              wr_b,
  input  logic              wr_s,
  input  logic              mr_b,
  input  logic [7:0]        wr_addr,
  input  logic [ACT_W-1:0]  wr_data,

  // Read data, three cycles after the port: for each of feeders BAND-1,
  // BAND and BAND+1 the word of the macro that it read, or zero; the S word
  // for the output unit; the low half of the B word for the own feeder's
  // H1 merge
  output logic [ACT_W-1:0]   rdata [3],
  output logic [ACT_W-1:0]   rdata_s,
  output logic [ACT_W/2-1:0] merge_data
);

  logic             f0_window_q;
  logic             f0_we_q;
  logic [7:0]       f0_addr_q;
  logic [ACT_W-1:0] f0_data_q;
  logic             f0_req;
  logic             a_ce;
  logic             a_we;
  logic [7:0]       a_addr;
  logic [ACT_W-1:0] a_wdata;
  logic             b_ce;
  logic [7:0]       b_addr;
  logic             s_ce;
  logic [6:0]       s_addr;
  logic [2:0]       read_a [2];
  logic [2:0]       read_b [2];
  logic [2:0]       read_s [2];
  logic [ACT_W-1:0] macro_a;
  logic [ACT_W-1:0] macro_b;
  logic [ACT_W-1:0] macro_s;

  // ==========================================================================
  // Feature unit's writes
  // ==========================================================================

  // The feature unit lies in the west column, up to 450 um away, so its
  // writes are registered on arrival as well as on departure. They reach the
  // macro a cycle later, still ahead of the first E1 read.
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      f0_window_q <= 1'b0;
      f0_we_q     <= 1'b0;
    end else begin
      f0_window_q <= f0_window;
      f0_we_q     <= f0_we;
    end
    f0_addr_q <= f0_addr;
    f0_data_q <= f0_data;
  end

  assign f0_req = f0_window_q && f0_we_q;

  // ==========================================================================
  // Port muxes
  // ==========================================================================

  always_comb begin
    a_addr = f0_addr_q & {8{f0_req}};
    b_addr = wr_addr & {8{wr_b || mr_b}};
    s_addr = out_addr & {7{out_re}};
    a_addr |= wr_addr & {8{wr_a}};
    s_addr |= wr_addr[6:0] & {7{wr_s}};
    for (int i = 0; i < 3; i++) begin
      a_addr |= rd_addr[i] & {8{rd_a[i]}};
      b_addr |= rd_addr[i] & {8{rd_b[i]}};
      s_addr |= rd_addr[i][6:0] & {7{rd_s[i]}};
    end
  end

  assign a_ce    = f0_req || wr_a || (rd_a != 3'd0);
  assign a_we    = f0_req || wr_a;
  assign a_wdata = f0_window_q ? f0_data_q : wr_data;
  assign b_ce    = wr_b || mr_b || (rd_b != 3'd0);
  assign s_ce    = out_re || wr_s || (rd_s != 3'd0);

  // ==========================================================================
  // Macros
  // ==========================================================================

  dei_sram_256x64 u_bank_a (
    .clk   (gclk),
    .ce    (a_ce),
    .we    (a_we),
    .addr  (a_addr),
    .wdata (a_wdata),
    .rdata (macro_a)
  );

  dei_sram_256x64 u_bank_b (
    .clk   (gclk),
    .ce    (b_ce),
    .we    (wr_b),
    .addr  (b_addr),
    .wdata (wr_data),
    .rdata (macro_b)
  );

  dei_sram_128x64 u_bank_s (
    .clk   (gclk),
    .ce    (s_ce),
    .we    (wr_s),
    .addr  (s_addr),
    .wdata (wr_data),
    .rdata (macro_s)
  );

  // ==========================================================================
  // Read registers
  // ==========================================================================

  // Each reader's set is kept for the two cycles of the macro read, and each
  // reader's register takes the one word that it asked for, so that a band
  // boundary carries one word each way rather than all three macros' words.
  // The output unit's S word and the merge word keep registers of their own.
  always_ff @(posedge gclk) begin
    read_a[0] <= rd_a;
    read_b[0] <= rd_b;
    read_s[0] <= rd_s;
    read_a[1] <= read_a[0];
    read_b[1] <= read_b[0];
    read_s[1] <= read_s[0];
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 3; i++) begin
      rdata[i] <= (macro_a & {ACT_W{read_a[1][i]}})
                | (macro_b & {ACT_W{read_b[1][i]}})
                | (macro_s & {ACT_W{read_s[1][i]}});
    end
    rdata_s    <= macro_s;
    merge_data <= macro_b[ACT_W/2-1:0];
  end

  // ==========================================================================
  // One access per bank and cycle (design review R1)
  // ==========================================================================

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

  a_one_access: assert property (@(posedge gclk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $onehot0({f0_req, wr_a, rd_a}));
  b_one_access: assert property (@(posedge gclk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $onehot0({mr_b, wr_b, rd_b}));
  s_one_access: assert property (@(posedge gclk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $onehot0({out_re, wr_s, rd_s}));

endmodule
