// ============================================================================
// dei_tb_vout.sv
// Video output sink and beat checker of the testbench
// ============================================================================

module dei_tb_vout
  import dei_pkg::*;
  import dei_tb_pkg::*;
(
  input  logic                   clk,
  input  logic                   strobe,
  input  longint                 cycle,
  input  logic                   rst_n,
  input  logic                   checking,

  input  logic [VOUT_W-1:0]      tdata,
  input  logic                   tvalid,
  output logic                   tready,
  input  logic                   tlast,
  input  logic [VOUT_USER_W-1:0] tuser
);

  ready_mode_e  mode          = READY_ON;
  int           ready_percent = 50;
  int           hold_beat     = 0;
  int           hold_parity   = 0;
  longint       release_edge  = 0;
  dei_tb_random rng = new(1, 2);

  // Scoreboard
  int           expected[$];
  int           beat        = 0;
  int           tiles_done  = 0;
  int           tiles_begun = 0;
  int           beats_seen  = 0;
  int           dropped     = 0;
  longint       first_edges[$];
  longint       last_edges[$];

  initial tready = 1'b0;

  function automatic void expect_tile(int window);
    expected.push_back(window);
  endfunction

  // Forget the tile in progress and every tile still expected
  function automatic void flush();
    dropped = beat;
    beat    = 0;
    expected.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    case (mode)
      READY_ON:         tready <= 1'b1;
      READY_OFF:        tready <= 1'b0;
      READY_RANDOM:     tready <= rng.chance(ready_percent);
      HOLD_AT_BEAT:     tready <= (beat != hold_beat);
      HOLD_LAST_PARITY: tready <= (beat != OUT_BEATS - 1) || (((cycle + 1) & 1) == longint'(hold_parity));
      HOLD_LAST_UNTIL:  tready <= (beat != OUT_BEATS - 1) || (release_edge != 0 && cycle + 1 >= release_edge);
      default:          tready <= 1'b1;
    endcase
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic string pixels(logic [VOUT_W-1:0] data);
    string text;
    text = "";
    for (int n = 0; n < VOUT_PIXELS; n++)
      text = {text, $sformatf(" Y%0d=%0d C%0d=%0d", n, data[20*n +: 10], n, data[20*n+10 +: 10])};
    return text;
  endfunction

  function automatic void compare(int window);
    logic [VOUT_LINE_W-1:0] want;
    want = vout_line(window, beat);
    if (tdata !== want[79:0] || tuser !== want[92:80] || tlast !== want[93])
      fail($sformatf("tile %0d (window %0d of case %s, number %0d) beat %0d at edge %0d: expected tuser 0x%04h tlast %b tdata 0x%020h, got tuser 0x%04h tlast %b tdata 0x%020h; expected%s, got%s",
                     tiles_begun, window, case_name, tile_number(window), beat, cycle + 1,
                     want[92:80], want[93], want[79:0], tuser, tlast, tdata,
                     pixels(want[79:0]), pixels(tdata)));
  endfunction

  logic                   last_valid = 1'b0;
  logic                   last_ready = 1'b0;
  logic                   last_rst_n = 1'b0;
  logic [VOUT_W+VOUT_USER_W:0] last_beat = '0;

  // Beats taken while rst_n is low but has not yet reached the output are
  // checked like any other
  always @(posedge strobe) begin
    if (checking) begin
      if (rst_n && $isunknown(tvalid))
        fail($sformatf("vout_tvalid unknown at edge %0d", cycle + 1));

      // Beats are held until taken
      if (rst_n && last_rst_n && last_valid && !last_ready && (tvalid !== 1'b1 || {tlast, tuser, tdata} !== last_beat))
        fail($sformatf("vout beat changed or withdrawn before vout_tready at edge %0d", cycle + 1));

      if (tvalid === 1'b1 && tready) begin
        if (expected.size() == 0)
          fail($sformatf("beat with tuser 0x%04h tlast %b at edge %0d while no tile was expected",
                         tuser, tlast, cycle + 1));
        if (beat == 0) begin
          tiles_begun++;
          first_edges.push_back(cycle + 1);
        end
        compare(expected[0]);
        beats_seen++;
        beat++;
        if (beat == OUT_BEATS) begin
          beat = 0;
          tiles_done++;
          last_edges.push_back(cycle + 1);
          void'(expected.pop_front());
        end
      end
    end
    last_valid = tvalid;
    last_ready = tready;
    last_rst_n = rst_n;
    last_beat  = {tlast, tuser, tdata};
  end

endmodule
