// ============================================================================
// dei_tb_vin.sv
// Video input source of the testbench
// ============================================================================

module dei_tb_vin
  import dei_pkg::*;
  import dei_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  strobe,
  input  longint                cycle,

  output logic [VIN_W-1:0]      tdata,
  output logic                  tvalid,
  input  logic                  tready,
  output logic                  tlast,
  output logic [VIN_USER_W-1:0] tuser
);

  int           gap_percent = 0;
  int           gap_max     = 1;
  dei_tb_random rng = new(1, 1);

  // Edge on which the last beat with tlast was taken
  longint       last_edge   = 0;

  initial begin
    tdata  = '0;
    tvalid = 1'b0;
    tlast  = 1'b0;
    tuser  = '0;
  end

  // Drive a beat without waiting for it to be taken
  task automatic present(input logic [VIN_LINE_W-1:0] line);
    tdata  <= line[VIN_W-1:0];
    tlast  <= line[134];
    tuser  <= line[133:120];
    tvalid <= 1'b1;
  endtask

  // Drive a beat and return at the falling edge after it was taken
  task automatic put(input logic [VIN_LINE_W-1:0] line);
    present(line);
    do @(posedge strobe); while (tready !== 1'b1);
    if (line[134]) last_edge = cycle + 1;
    @(negedge clk);
    tvalid <= 1'b0;
  endtask

  task automatic pause(int cycles);
    tvalid <= 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // Beats first to last of a case window, with random gaps when enabled
  task automatic send(int window, int first = 0, int last = WIN_BEATS - 1);
    for (int beat = first; beat <= last; beat++) begin
      if (gap_percent > 0 && rng.chance(gap_percent)) pause(rng.range(1, gap_max));
      put(vin_line(window, beat));
    end
  endtask

endmodule
