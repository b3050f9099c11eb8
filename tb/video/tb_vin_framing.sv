// ============================================================================
// tb_vin_framing.sv
// Receiver framing, drops, resets and buffer handover
// ============================================================================

`timescale 1ns / 1ps

module tb_vin_framing;

  import dei_pkg::*;

  localparam int BEATS      = 420;
  localparam int TIME_LIMIT = 200000;

  localparam real SETTLE = 0.1;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.37 clk = !clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [VIN_W-1:0]        vin_tdata;
  logic                    vin_tvalid;
  logic                    vin_tready;
  logic                    vin_tlast;
  logic [VIN_USER_W-1:0]   vin_tuser;
  logic                    wr_en;
  logic                    wr_sel;
  logic                    wr_bank;
  logic [7:0]              wr_addr;
  logic [VIN_W-1:0]        wr_data;
  logic                    win_ready;
  logic                    win_buf;
  logic                    win_parity;
  logic [TILE_NUM_W-1:0]   win_tile;
  logic                    win_take;
  logic                    out_done;
  logic                    out_done_buf;
  logic                    drop_event;
  logic [1:0]              read_en;
  logic                    read_sel;
  logic [7:0]              read_addr [2];
  logic [VIN_W-1:0]        read_data [2];
  logic [VIN_W-1:0]        idle_data [2];

  dei_vin u_vin (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .vin_tdata    (vin_tdata),
    .vin_tvalid   (vin_tvalid),
    .vin_tready   (vin_tready),
    .vin_tlast    (vin_tlast),
    .vin_tuser    (vin_tuser),
    .wr_en        (wr_en),
    .wr_sel       (wr_sel),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .win_ready    (win_ready),
    .win_buf      (win_buf),
    .win_parity   (win_parity),
    .win_tile     (win_tile),
    .win_take     (win_take),
    .out_done     (out_done),
    .out_done_buf (out_done_buf),
    .drop_event   (drop_event)
  );

  dei_window_buffer u_window_buffer (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .wr_en         (wr_en),
    .wr_sel        (wr_sel),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .feature_en    (read_en),
    .feature_sel   (read_sel),
    .feature_addr  (read_addr),
    .feature_data  (read_data),
    .fallback_en   (2'b00),
    .fallback_sel  (1'b0),
    .fallback_addr ('{8'd0, 8'd0}),
    .fallback_data (idle_data)
  );

  int errors;
  int cycle;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Reference of the framing rules
  // ==========================================================================

  typedef struct {
    int unsigned        tile;
    logic               parity;
    logic [VIN_W-1:0]   data [BEATS];
  } window_t;

  window_t     building;
  window_t     expected [$];
  logic        model_receiving;
  int          model_index;
  int          model_held;
  logic        model_ready;
  int          drops_expected;
  int          drops_seen;
  int          drops_pending;
  int          drops_framed;
  int          windows_done;
  int          ready_low_full;

  always @(posedge clk) begin
    cycle++;
    if (!core_rst_n) begin
      if (vin_tready !== 1'b0) begin
        fail("tready high in reset");
      end
      model_receiving = 1'b0;
      model_held      = 0;
      model_ready     = 1'b0;
      drops_pending   = 0;
      drops_framed    = 0;
      expected.delete();
    end else begin
      if (vin_tready !== model_ready) begin
        fail($sformatf("tready %b, expected %b", vin_tready, model_ready));
      end
      if (!vin_tready && !model_receiving && model_held == 2) begin
        ready_low_full++;
      end
      // The receiver frames a beat a cycle after taking it, and each drop
      // shows as one pulse a cycle after that.
      if (drop_event) begin
        drops_seen++;
      end
      if (drop_event !== (drops_pending > 0)) begin
        fail($sformatf("drop_event %b with %0d drops pending", drop_event, drops_pending));
      end
      if (drops_pending > 0) begin
        drops_pending--;
      end
      drops_pending += drops_framed;
      drops_framed   = 0;
      if (vin_tvalid && vin_tready) begin
        if (vin_tuser[0]) begin
          if (model_receiving) begin
            drops_expected++;
            drops_framed++;
          end
          model_receiving = 1'b1;
          model_index     = 0;
          building.tile   = vin_tuser[13:2];
          building.parity = vin_tuser[1];
        end
        if (model_receiving) begin
          building.data[model_index] = vin_tdata;
          if (vin_tlast && model_index == BEATS - 1) begin
            expected.push_back(building);
            model_held++;
            model_receiving = 1'b0;
          end else if (vin_tlast || model_index == BEATS - 1) begin
            drops_expected++;
            drops_framed++;
            model_receiving = 1'b0;
          end
          model_index++;
        end
      end
      if (out_done) begin
        model_held--;
      end
      // A beat with tlast may fill the last free buffer, so ready rests for
      // a cycle after it.
      model_ready = !(vin_tvalid && vin_tready && vin_tlast) && (model_receiving || model_held < 2);
    end
  end

  // ==========================================================================
  // Engine stand-in
  // ==========================================================================

  logic engine_hold;
  logic engine_busy;

  task automatic wait_idle();
    while (expected.size() != 0 || engine_busy || u_vin.receiving_q) begin
      @(negedge clk);
    end
  endtask

  function automatic int beat_bank(int b);
    int f;
    int l;
    f = b / 140;
    l = (b % 140) / 10;
    return (f == 0) ? 0 : (f == 2) ? 1 : l % 2;
  endfunction

  function automatic int beat_address(int b);
    int f;
    int l;
    f = b / 140;
    l = (b % 140) / 10;
    return (f == 1) ? 140 + 10 * (l / 2) + b % 10 : 10 * l + b % 10;
  endfunction

  initial begin
    win_take     = 1'b0;
    out_done     = 1'b0;
    out_done_buf = 1'b0;
    read_en      = 2'b00;
    read_sel     = 1'b0;
    read_addr    = '{8'd0, 8'd0};
    engine_busy  = 1'b0;
    forever begin
      @(negedge clk);
      if (core_rst_n && win_ready && !engine_hold && expected.size() > 0) begin
        window_t window;
        logic    sel;
        int      bad;
        engine_busy = 1'b1;
        window = expected.pop_front();
        sel    = win_buf;
        if (win_tile !== 12'(window.tile) || win_parity !== window.parity) begin
          fail($sformatf("window tile %0d parity %b, expected %0d %b", win_tile, win_parity,
                         window.tile, window.parity));
        end
        win_take = 1'b1;
        @(negedge clk);
        win_take = 1'b0;
        bad = 0;
        // A read offered at a falling edge returns three falling edges later
        for (int b = 0; b < BEATS + 3; b++) begin
          if (b >= 3 && read_data[beat_bank(b - 3)] !== window.data[b - 3]) begin
            bad++;
          end
          if (b < BEATS) begin
            read_en                 = 2'b01 << beat_bank(b);
            read_sel                = sel;
            read_addr[beat_bank(b)] = 8'(beat_address(b));
          end else begin
            read_en = 2'b00;
          end
          @(negedge clk);
        end
        if (bad > 0) begin
          fail($sformatf("window %0d: %0d words differ", window.tile, bad));
        end
        repeat ($urandom_range(0, 300)) @(negedge clk);
        if (core_rst_n) begin
          out_done     = 1'b1;
          out_done_buf = sel;
          windows_done++;
          @(negedge clk);
          out_done = 1'b0;
        end
        engine_busy = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stream source
  // ==========================================================================

  int unsigned valid_percent;
  int          reset_at;
  int          sent_index;

  // Stimulus changes at the falling edge only, so that both simulators see
  // it alike. A beat offered there is taken at the next rising edge if ready
  // is high in that cycle.
  task automatic wait_taken();
    logic taken;
    do begin
      #(SETTLE);
      taken = vin_tready;
      @(negedge clk);
    end while (!taken);
  endtask

  task automatic send_beat(logic [119:0] data, logic [13:0] user, logic last);
    while ($urandom_range(1, 100) > valid_percent) begin
      vin_tvalid = 1'b0;
      @(negedge clk);
    end
    vin_tvalid = 1'b1;
    vin_tdata  = data;
    vin_tuser  = user;
    vin_tlast  = last;
    wait_taken();
    vin_tvalid = 1'b0;
    if (sent_index == reset_at) begin
      reset_at   = -1;
      core_rst_n = 1'b0;
      repeat (4) @(negedge clk);
      core_rst_n = 1'b1;
    end
  endtask

  // Beats from..to of a window, with tuser on beat 0 and tlast where given
  task automatic send_part(int unsigned tile, int from, int to, int last_at);
    logic parity;
    parity = tile[0];
    for (int b = from; b <= to; b++) begin
      logic [13:0] user;
      sent_index = b;
      user = (b == 0) ? {12'(tile), parity, 1'b1} : 14'd0;
      send_beat({$urandom, $urandom, $urandom, $urandom}, user, b == last_at);
    end
  endtask

  task automatic send_window(int unsigned tile);
    send_part(tile, 0, BEATS - 1, BEATS - 1);
  endtask

  initial begin
    errors        = 0;
    vin_tvalid    = 1'b0;
    vin_tdata     = '0;
    vin_tuser     = '0;
    vin_tlast     = 1'b0;
    valid_percent = 100;
    reset_at      = -1;
    engine_hold   = 1'b0;
    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;

    // Beats before the first start are dropped silently
    send_part(1, 1, 40, 17);
    send_window(2);

    // Both buffers full: ready falls until the engine frees one
    wait_idle();
    engine_hold = 1'b1;
    send_window(3);
    send_window(4);
    fork
      send_window(5);
      begin
        repeat (200) @(negedge clk);
        engine_hold = 1'b0;
      end
    join

    // Early tlast, then the rest of that window
    send_part(6, 0, 200, 200);
    send_part(6, 201, BEATS - 1, BEATS - 1);
    send_window(7);

    // Late tlast
    send_part(8, 0, BEATS - 1, -1);
    send_part(8, BEATS, BEATS, BEATS);
    send_window(9);

    // A second start inside a window restarts it
    send_part(10, 0, 150, -1);
    send_window(11);

    // A start beat with tlast inside a window drops two windows
    send_part(12, 0, 9, -1);
    send_part(13, 0, 0, 0);
    send_window(14);

    // A start beat with tlast outside a window
    send_part(15, 0, 0, 0);
    send_window(16);

    // Resets inside a window, then the rest of it
    for (int index = 0; index < 3; index++) begin
      int beat;
      beat = (index == 0) ? 1 : (index == 1) ? 200 : BEATS - 1;
      wait_idle();
      reset_at = beat;
      send_part(17 + index, 0, beat, BEATS - 1);
      if (beat < BEATS - 1) begin
        send_part(17 + index, beat + 1, BEATS - 1, BEATS - 1);
      end
      send_window(20 + index);
    end

    // Reset with a full window waiting empties the buffers
    wait_idle();
    engine_hold = 1'b1;
    send_window(23);
    repeat (5) @(negedge clk);
    if (!win_ready) begin
      fail("window 23 not ready");
    end
    core_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;
    @(negedge clk);
    if (win_ready) begin
      fail("window buffer not emptied by reset");
    end
    engine_hold = 1'b0;

    // Random gaps
    valid_percent = 60;
    for (int tile = 24; tile < 30; tile++) begin
      send_window(tile);
    end

    fork
      wait_idle();
      #(TIME_LIMIT);
    join_any
    repeat (20) @(negedge clk);

    if (drops_seen != drops_expected || drops_expected != 6) begin
      fail($sformatf("%0d drop events, %0d expected, 6 planned", drops_seen, drops_expected));
    end
    if (windows_done != 18) begin
      fail($sformatf("%0d windows handed over, 18 planned", windows_done));
    end
    if (ready_low_full == 0) begin
      fail("ready never held low with both buffers full");
    end
    $display("FIGURE windows_checked %0d", windows_done);
    $display("FIGURE drops %0d", drops_seen);
    $display("FIGURE ready_low_cycles %0d", ready_low_full);
    if (errors == 0) begin
      $display("PASS tb_vin_framing");
    end else begin
      $error("FAIL tb_vin_framing: %0d errors", errors);
    end
    $finish;
  end

endmodule
