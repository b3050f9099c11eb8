// ============================================================================
// dei_tb_axil.sv
// AXI4-Lite master and protocol monitor of the testbench
// ============================================================================

module dei_tb_axil
  import dei_pkg::*;
  import dei_tb_pkg::*;
(
  input  logic                   clk,
  input  logic                   aclk,
  input  logic                   strobe,
  input  longint                 cycle,
  input  logic                   aresetn,
  input  logic                   checking,

  output logic [AXIL_ADDR_W-1:0] awaddr,
  output logic                   awvalid,
  input  logic                   awready,
  output logic [AXIL_DATA_W-1:0] wdata,
  output logic [3:0]             wstrb,
  output logic                   wvalid,
  input  logic                   wready,
  input  logic [1:0]             bresp,
  input  logic                   bvalid,
  output logic                   bready,
  output logic [AXIL_ADDR_W-1:0] araddr,
  output logic                   arvalid,
  input  logic                   arready,
  input  logic [AXIL_DATA_W-1:0] rdata,
  input  logic [1:0]             rresp,
  input  logic                   rvalid,
  output logic                   rready
);

  int           ready_delay_max = 0;
  dei_tb_random rng = new(1, 3);

  // Edge of the last completed write and of the last read address, and
  // their delays from the first edge that could have taken them
  longint       write_edge  = 0;
  longint       read_edge   = 0;
  int           write_delay = 0;
  int           read_delay  = 0;

  // Cycles from the last write's address and data to its response
  int           answer_delay = 0;

  // Weight lanes and words answered with OKAY
  int           weight_lanes = 0;
  int           weight_words = 0;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // Each channel has one process that runs the transfers, and the bench
  // posts requests to it. Verilator inlines a task with timing at every call,
  // and with hundreds of copies the bench took ten minutes to compile.
  bit          write_busy     = 1'b0;
  logic [15:0] write_addr     = '0;
  logic [31:0] write_data     = '0;
  logic [3:0]  write_strb     = '0;
  int          write_order    = 0;
  longint      write_start    = 0;
  bit          write_check    = 1'b0;
  logic [1:0]  write_want     = '0;
  logic [1:0]  write_resp     = '0;

  bit          read_busy      = 1'b0;
  logic [15:0] read_addr      = '0;
  longint      read_start     = 0;
  bit          read_check     = 1'b0;
  logic [31:0] read_want      = '0;
  logic [31:0] read_mask      = '0;
  logic [1:0]  read_want_resp = '0;
  string       read_when      = "";
  logic [31:0] read_data      = '0;
  logic [1:0]  read_resp      = '0;

  // order 0 sends address and data together, 1 the address two aclk cycles
  // ahead of the data, 2 the data ahead of the address. A start edge other
  // than 0 is the aclk edge on which the request is first offered.
  task automatic write(input  logic [15:0] addr,
                       input  logic [31:0] data,
                       input  logic [3:0]  strb,
                       output logic [1:0]  resp,
                       input  int          order = 0,
                       input  longint      start = 0);
    write_addr  = addr;
    write_data  = data;
    write_strb  = strb;
    write_order = order;
    write_start = start;
    write_check = 1'b0;
    write_busy  = 1'b1;
    wait (!write_busy);
    resp = write_resp;
  endtask

  task automatic write_expect(input logic [15:0] addr,
                              input logic [31:0] data,
                              input logic [3:0]  strb,
                              input logic [1:0]  want,
                              input int          order);
    write_addr  = addr;
    write_data  = data;
    write_strb  = strb;
    write_order = order;
    write_start = 0;
    write_want  = want;
    write_check = 1'b1;
    write_busy  = 1'b1;
    wait (!write_busy);
  endtask

  task automatic read(input  logic [15:0] addr,
                      output logic [31:0] data,
                      output logic [1:0]  resp,
                      input  longint      start = 0);
    read_addr  = addr;
    read_start = start;
    read_check = 1'b0;
    read_busy  = 1'b1;
    wait (!read_busy);
    data = read_data;
    resp = read_resp;
  endtask

  // The bits of mask must read as in want
  task automatic read_expect(input logic [15:0] addr,
                             input logic [31:0] want,
                             input logic [31:0] mask,
                             input logic [1:0]  want_resp,
                             input string       when);
    read_addr      = addr;
    read_start     = 0;
    read_want      = want;
    read_mask      = mask;
    read_want_resp = want_resp;
    read_when      = when;
    read_check     = 1'b1;
    read_busy      = 1'b1;
    wait (!read_busy);
  endtask

  initial forever begin
    wait (write_busy);
    write_transfer(write_addr, write_data, write_strb, write_resp, write_order, write_start);
    if (write_check && write_resp !== write_want)
      fail($sformatf("write of 0x%08h to %s with wstrb %b answered %s, expected %s",
                     write_data, reg_name(write_addr), write_strb, resp_name(write_resp), resp_name(write_want)));
    if (write_resp === RESP_OKAY && is_weight(write_addr)) begin
      weight_lanes++;
      if (write_addr[3:2] == 2'd3) weight_words++;
    end
    write_busy = 1'b0;
  end

  initial forever begin
    wait (read_busy);
    read_transfer(read_addr, read_data, read_resp, read_start);
    if (read_check && read_resp !== read_want_resp)
      fail($sformatf("%s: read of %s answered %s, expected %s",
                     read_when, reg_name(read_addr), resp_name(read_resp), resp_name(read_want_resp)));
    if (read_check && (read_data & read_mask) !== (read_want & read_mask))
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h (bits 0x%08h)",
                     read_when, reg_name(read_addr), read_data, read_want, read_mask));
    read_busy = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Timing points
  // --------------------------------------------------------------------------

  // The strobe ahead of a rising aclk edge
  task automatic sample();
    do @(posedge strobe); while (aclk);
  endtask

  // First aclk edge that takes a value driven now
  function automatic longint next_edge();
    return aclk ? cycle + 2 : cycle + 1;
  endfunction

  task automatic wait_start(longint start, string what);
    if (start[0] != 1'b0)
      fail($sformatf("%s: start edge %0d is no aclk edge", what, start));
    while (cycle < start - 2) @(negedge clk);
    if (cycle != start - 2 || !aclk)
      fail($sformatf("%s: start edge %0d already passed at edge %0d", what, start, cycle));
  endtask

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  task automatic write_transfer(input  logic [15:0] addr,
                                input  logic [31:0] data,
                                input  logic [3:0]  strb,
                                output logic [1:0]  resp,
                                input  int          order,
                                input  longint      start);
    bit     aw_done;
    bit     w_done;
    int     aw_hold;
    int     w_hold;
    longint first;

    if (start > 0) wait_start(start, $sformatf("write of %s", reg_name(addr)));
    first   = next_edge();
    aw_hold = (order == 2) ? 2 : 0;
    w_hold  = (order == 1) ? 2 : 0;
    aw_done = 0;
    w_done  = 0;

    // Address and data
    while (!(aw_done && w_done)) begin
      if (!aw_done && aw_hold == 0) begin
        awaddr  <= addr;
        awvalid <= 1'b1;
      end
      if (!w_done && w_hold == 0) begin
        wdata  <= data;
        wstrb  <= strb;
        wvalid <= 1'b1;
      end
      sample();
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      if (aw_hold > 0) aw_hold--;
      if (w_hold > 0) w_hold--;
      @(negedge clk);
      if (aw_done) awvalid <= 1'b0;
      if (w_done) wvalid <= 1'b0;
    end
    write_edge  = cycle;
    write_delay = int'(write_edge - first);

    // Response
    repeat (rng.range(0, ready_delay_max)) begin
      sample();
      @(negedge clk);
    end
    bready <= 1'b1;
    do sample(); while (!bvalid);
    answer_delay = int'(cycle - write_edge);
    resp = bresp;
    @(negedge clk);
    bready <= 1'b0;
  endtask

  task automatic read_transfer(input  logic [15:0] addr,
                               output logic [31:0] data,
                               output logic [1:0]  resp,
                               input  longint      start);
    longint first;

    if (start > 0) wait_start(start, $sformatf("read of %s", reg_name(addr)));
    first = next_edge();

    // Address
    araddr  <= addr;
    arvalid <= 1'b1;
    do sample(); while (!arready);
    read_edge  = cycle + 1;
    read_delay = int'(read_edge - first);
    @(negedge clk);
    arvalid <= 1'b0;

    // Data
    repeat (rng.range(0, ready_delay_max)) begin
      sample();
      @(negedge clk);
    end
    rready <= 1'b1;
    do sample(); while (!rvalid);
    data = rdata;
    resp = rresp;
    @(negedge clk);
    rready <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Protocol monitor
  // --------------------------------------------------------------------------

  int          reset_samples = 0;
  int          aw_count      = 0;
  int          w_count       = 0;
  int          b_count       = 0;
  int          ar_count      = 0;
  int          r_count       = 0;
  logic        last_bvalid   = 1'b0;
  logic        last_bready   = 1'b0;
  logic [1:0]  last_bresp    = '0;
  logic        last_rvalid   = 1'b0;
  logic        last_rready   = 1'b0;
  logic [1:0]  last_rresp    = '0;
  logic [31:0] last_rdata    = '0;

  always @(posedge strobe) begin
    if (!aclk && checking) begin
      if (!aresetn) begin
        reset_samples++;
        aw_count = 0;
        w_count  = 0;
        b_count  = 0;
        ar_count = 0;
        r_count  = 0;

        // Quiet from the third edge, once the reset is through the synchronizer
        if (reset_samples > 3 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 ||
                                  bvalid !== 1'b0 || rvalid !== 1'b0))
          fail($sformatf("AXI4-Lite in reset at edge %0d: awready %b wready %b arready %b bvalid %b rvalid %b",
                         cycle + 1, awready, wready, arready, bvalid, rvalid));
      end else begin
        if ($isunknown({awready, wready, bvalid, arready, rvalid}))
          fail($sformatf("AXI4-Lite handshake output unknown at edge %0d", cycle + 1));

        // Held responses
        if (reset_samples == 0 && last_bvalid && !last_bready && (bvalid !== 1'b1 || bresp !== last_bresp))
          fail($sformatf("bvalid or bresp changed before bready at edge %0d", cycle + 1));
        if (reset_samples == 0 && last_rvalid && !last_rready &&
            (rvalid !== 1'b1 || rresp !== last_rresp || rdata !== last_rdata))
          fail($sformatf("rvalid, rresp or rdata changed before rready at edge %0d", cycle + 1));

        // Responses only to requests
        if (bvalid && b_count >= ((aw_count < w_count) ? aw_count : w_count))
          fail($sformatf("bvalid without a write at edge %0d", cycle + 1));
        if (rvalid && r_count >= ar_count)
          fail($sformatf("rvalid without a read at edge %0d", cycle + 1));
        if (bvalid && $isunknown(bresp))
          fail($sformatf("bresp unknown at edge %0d", cycle + 1));
        if (rvalid && $isunknown({rresp, rdata}))
          fail($sformatf("rresp or rdata unknown at edge %0d", cycle + 1));

        if (awvalid && awready) aw_count++;
        if (wvalid && wready) w_count++;
        if (bvalid && bready) b_count++;
        if (arvalid && arready) ar_count++;
        if (rvalid && rready) r_count++;
        reset_samples = 0;
      end
      last_bvalid = bvalid;
      last_bready = bready;
      last_bresp  = bresp;
      last_rvalid = rvalid;
      last_rready = rready;
      last_rresp  = rresp;
      last_rdata  = rdata;
    end
  end

endmodule
