// ============================================================================
// dei_vin.sv
// Video input receiver and window buffer state
// ============================================================================

module dei_vin
  import dei_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,

  // AXI4-Stream slave
  input  logic [VIN_W-1:0]        vin_tdata,
  input  logic                    vin_tvalid,
  output logic                    vin_tready,
  input  logic                    vin_tlast,
  input  logic [VIN_USER_W-1:0]   vin_tuser,

  // Window buffer write
  output logic                    wr_en,
  output logic                    wr_sel,
  output logic                    wr_bank,
  output logic [7:0]              wr_addr,
  output logic [VIN_W-1:0]        wr_data,

  // Engine
  output logic                    win_ready,
  output logic                    win_buf,
  output logic                    win_parity,
  output logic [TILE_NUM_W-1:0]   win_tile,
  input  logic                    win_take,

  // Root clock gate
  output logic                    gate_ready,

  // Output unit
  input  logic                    out_done,
  input  logic                    out_done_buf,

  // Control
  output logic                    drop_event
);

  localparam int BEATS_PER_LINE = WIN_COLS / VIN_PIXELS;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FULL,
    BUFFER_BUSY
  } buffer_state_t;

  // The position, bank and address of the next beat of a window are kept in
  // registers, and a start beat selects the fixed values of beat 0 and beat 1
  // instead.
  typedef struct packed {
    logic [1:0] field;
    logic [3:0] line;
    logic [3:0] column;
    logic       bank;
    logic [7:0] addr;
    logic       last;
  } position_t;

  // The address steps by one, except from an even to an odd line of the
  // current field, which share a word range in their two banks, and from the
  // current field to the next, which starts bank 1 at zero.
  function automatic position_t successor(input position_t position);
    position_t next;
    logic      line_end;
    logic      field_end;
    next      = position;
    line_end  = position.column == 4'(BEATS_PER_LINE - 1);
    field_end = line_end && (position.line == 4'(FIELD_LINES - 1));
    next.last = (position.field == 2'd2) && (position.line == 4'(FIELD_LINES - 1)) &&
                (position.column == 4'(BEATS_PER_LINE - 2));
    next.addr = position.addr + 8'd1;
    if (!line_end) begin
      next.column = position.column + 4'd1;
    end else if (!field_end) begin
      next.column = 4'd0;
      next.line   = position.line + 4'd1;
      if (position.field == 2'd1) begin
        next.bank = !position.line[0];
        if (!position.line[0]) begin
          next.addr = position.addr - 8'(BEATS_PER_LINE - 1);
        end
      end
    end else begin
      next.column = 4'd0;
      next.line   = 4'd0;
      next.field  = position.field + 2'd1;
      next.bank   = position.field == 2'd1;
      if (position.field == 2'd1) begin
        next.addr = 8'd0;
      end
    end
    return next;
  endfunction

  localparam position_t SECOND_BEAT = '{field: 2'd0, line: 4'd0, column: 4'd1, bank: 1'b0,
                                        addr: 8'd1, last: 1'b0};

  // ==========================================================================
  // Input register
  // ==========================================================================

  // Every beat is registered at the port and framed a cycle later. Ready for
  // the next cycle then depends on the port only through a beat with tlast,
  // after which ready is low for one cycle, because that beat may fill the
  // last free buffer.
  logic                   beat_valid_q;
  logic [VIN_W-1:0]       beat_data_q;
  logic [VIN_USER_W-1:0]  beat_user_q;
  logic                   beat_last_q;
  logic                   ready_q;
  logic                   accept;

  // A transfer in the first cycle of a reset would be lost
  assign vin_tready = ready_q && core_rst_n;
  assign accept     = vin_tvalid && vin_tready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
    end
    beat_data_q <= vin_tdata;
    beat_user_q <= vin_tuser;
    beat_last_q <= vin_tlast;
  end

  // ==========================================================================
  // State
  // ==========================================================================

  logic                   receiving_q;
  position_t              next_q;
  logic                   fill_q;
  logic                   take_q;
  buffer_state_t          buffer_state_q [2];
  logic                   buffer_parity_q [2];
  logic [TILE_NUM_W-1:0]  buffer_tile_q [2];
  logic                   drop_backlog_q;

  // ==========================================================================
  // Framing of the registered beat
  // ==========================================================================

  logic  first;
  logic  start;
  logic  write;
  logic  complete;
  logic  malformed;
  logic  restart;

  always_comb begin
    first     = beat_user_q[0];
    start     = beat_valid_q && first;
    write     = beat_valid_q && (first || receiving_q);
    complete  = write && !first && beat_last_q && next_q.last;
    malformed = write && (first ? beat_last_q : (beat_last_q != next_q.last));
    restart   = start && receiving_q;
  end

  // The previous field and the current field's even lines lie in bank 0, the
  // next field and the current field's odd lines in bank 1, so that the four
  // lines around an interpolated row come from both banks in two reads.
  assign wr_en   = write;
  assign wr_sel  = fill_q;
  assign wr_bank = next_q.bank && !first;
  assign wr_addr = next_q.addr & {8{!first}};
  assign wr_data = beat_data_q;

  // ==========================================================================
  // Next state
  // ==========================================================================

  logic           receiving_d;
  position_t      following;
  buffer_state_t  buffer_state_d [2];
  logic           fill_free_d;
  logic           other_free_d;
  logic           ready_d;

  always_comb begin
    following   = successor(next_q);
    receiving_d = write ? !(complete || malformed) : receiving_q;

    for (int sel = 0; sel < 2; sel++) begin
      buffer_state_d[sel] = buffer_state_q[sel];
    end
    if (complete) begin
      buffer_state_d[fill_q] = BUFFER_FULL;
    end
    if (win_take) begin
      buffer_state_d[take_q] = BUFFER_BUSY;
    end
    if (out_done) begin
      buffer_state_d[out_done_buf] = BUFFER_FREE;
    end

    // Ready stays high inside a window, and between windows only while the
    // next buffer in turn is free. A complete window moves the turn on.
    fill_free_d  = (buffer_state_q[fill_q] == BUFFER_FREE) || (out_done && out_done_buf == fill_q);
    other_free_d = (buffer_state_q[!fill_q] == BUFFER_FREE) || (out_done && out_done_buf != fill_q);
    ready_d      = !(accept && vin_tlast) && (complete ? other_free_d : (receiving_d || fill_free_d));
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q        <= 1'b0;
      receiving_q    <= 1'b0;
      fill_q         <= 1'b0;
      take_q         <= 1'b0;
      drop_event     <= 1'b0;
      drop_backlog_q <= 1'b0;
      for (int sel = 0; sel < 2; sel++) begin
        buffer_state_q[sel] <= BUFFER_FREE;
      end
    end else begin
      ready_q     <= ready_d;
      receiving_q <= receiving_d;
      fill_q      <= fill_q ^ complete;
      take_q      <= take_q ^ win_take;
      for (int sel = 0; sel < 2; sel++) begin
        buffer_state_q[sel] <= buffer_state_d[sel];
      end

      // A start beat with tlast inside a window drops two windows, and the
      // second pulse follows a cycle later.
      drop_event     <= restart || malformed || drop_backlog_q;
      drop_backlog_q <= (restart && malformed) || ((restart || malformed) && drop_backlog_q);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      next_q <= first ? SECOND_BEAT : following;
    end
    if (start) begin
      buffer_parity_q[fill_q] <= beat_user_q[1];
      buffer_tile_q[fill_q]   <= beat_user_q[VIN_USER_W-1:2];
    end
  end

  // ==========================================================================
  // Oldest full buffer
  // ==========================================================================

  assign win_ready  = buffer_state_q[take_q] == BUFFER_FULL;
  assign win_buf    = take_q;
  assign win_parity = buffer_parity_q[take_q];
  assign win_tile   = buffer_tile_q[take_q];

  // Copy of win_ready for the root gate's enable flop, which is clocked ahead
  // of the tree. It is registered from the next state, so it equals win_ready
  // in every cycle, and is placed beside the gate instead of with the state.
  logic take_d;

  assign take_d = take_q ^ win_take;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      gate_ready <= 1'b0;
    end else begin
      gate_ready <= buffer_state_d[take_d] == BUFFER_FULL;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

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

  // Checks are immediate assertions on the values before the edge, which
  // both simulators sample alike.
  always_ff @(posedge clk) begin
    if (core_rst_n && reset_seen) begin
      a_take: assert (!win_take || win_ready);
      a_gate_copy: assert (gate_ready == win_ready);
      a_free: assert (!out_done || buffer_state_q[out_done_buf] == BUFFER_BUSY);
      a_fill: assert (!start || buffer_state_q[fill_q] == BUFFER_FREE);
      a_drop: assert (!(restart && malformed && drop_backlog_q));
    end
  end

endmodule
