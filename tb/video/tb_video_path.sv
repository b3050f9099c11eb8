// ============================================================================
// tb_video_path.sv
// Receiver to output unit against the bench reference
// ============================================================================

`timescale 1ns / 1ps

module tb_video_path;

  import dei_pkg::*;
  import dei_video_ref_pkg::*;

  localparam int TILES      = 12;
  localparam int F0_LIMIT   = 420;
  localparam int TIME_LIMIT = 400000;
  localparam int RESET_TILE = 7;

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
  logic [VOUT_W-1:0]       vout_tdata;
  logic                    vout_tvalid;
  logic                    vout_tready;
  logic                    vout_tlast;
  logic [VOUT_USER_W-1:0]  vout_tuser;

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

  logic                    f0_start;
  logic                    f0_buf;
  logic                    f0_parity;
  logic [PIXEL_W-1:0]      f0_motion_th;
  logic                    f0_done;
  logic                    f0_we [BANDS];
  logic [7:0]              f0_addr [BANDS];
  logic [ACT_W-1:0]        f0_data [BANDS];

  logic [1:0]              feature_en;
  logic                    feature_sel;
  logic [7:0]              feature_addr [2];
  logic [VIN_W-1:0]        feature_data [2];
  logic [1:0]              fallback_en;
  logic                    fallback_sel;
  logic [7:0]              fallback_addr [2];
  logic [VIN_W-1:0]        fallback_data [2];

  logic                    out_start;
  logic                    out_buf;
  logic                    out_parity;
  logic [PIXEL_W-1:0]      out_motion_th;
  logic [TILE_NUM_W-1:0]   out_tile;
  logic                    out_s_re;
  logic [2:0]              out_s_bank;
  logic [6:0]              out_s_addr;
  logic [ACT_W-1:0]        out_s_rdata;

  logic                    fb_start;
  logic                    fb_buf;
  logic                    fb_parity;
  logic [PIXEL_W-1:0]      fb_motion_th;
  logic                    fb_req_valid;
  logic [3:0]              fb_req_row;
  logic [3:0]              fb_req_quad;
  logic                    fb_req_ready;
  logic [VOUT_PIXELS-1:0][PIXEL_W-1:0] fb_luma;
  logic [VOUT_PIXELS-1:0][PIXEL_W-1:0] fb_chroma;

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
    .feature_en    (feature_en),
    .feature_sel   (feature_sel),
    .feature_addr  (feature_addr),
    .feature_data  (feature_data),
    .fallback_en   (fallback_en),
    .fallback_sel  (fallback_sel),
    .fallback_addr (fallback_addr),
    .fallback_data (fallback_data)
  );

  dei_feature u_feature (
    .gclk         (clk),
    .core_rst_n   (core_rst_n),
    .f0_start     (f0_start),
    .f0_buf       (f0_buf),
    .f0_parity    (f0_parity),
    .f0_motion_th (f0_motion_th),
    .f0_done      (f0_done),
    .f0_we        (f0_we),
    .f0_addr      (f0_addr),
    .f0_data      (f0_data),
    .window_en    (feature_en),
    .window_sel   (feature_sel),
    .window_addr  (feature_addr),
    .window_data  (feature_data)
  );

  dei_fallback u_fallback (
    .gclk         (clk),
    .core_rst_n   (core_rst_n),
    .fb_start     (fb_start),
    .fb_buf       (fb_buf),
    .fb_parity    (fb_parity),
    .fb_motion_th (fb_motion_th),
    .req_valid    (fb_req_valid),
    .req_row      (fb_req_row),
    .req_quad     (fb_req_quad),
    .req_ready    (fb_req_ready),
    .luma         (fb_luma),
    .chroma       (fb_chroma),
    .window_en    (fallback_en),
    .window_sel   (fallback_sel),
    .window_addr  (fallback_addr),
    .window_data  (fallback_data)
  );

  dei_vout u_vout (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .out_start     (out_start),
    .out_buf       (out_buf),
    .out_parity    (out_parity),
    .out_motion_th (out_motion_th),
    .out_tile      (out_tile),
    .out_done      (out_done),
    .out_done_buf  (out_done_buf),
    .out_s_re      (out_s_re),
    .out_s_bank    (out_s_bank),
    .out_s_addr    (out_s_addr),
    .out_s_rdata   (out_s_rdata),
    .fb_start      (fb_start),
    .fb_buf        (fb_buf),
    .fb_parity     (fb_parity),
    .fb_motion_th  (fb_motion_th),
    .fb_req_valid  (fb_req_valid),
    .fb_req_row    (fb_req_row),
    .fb_req_quad   (fb_req_quad),
    .fb_req_ready  (fb_req_ready),
    .fb_luma       (fb_luma),
    .fb_chroma     (fb_chroma),
    .vout_tdata    (vout_tdata),
    .vout_tvalid   (vout_tvalid),
    .vout_tready   (vout_tready),
    .vout_tlast    (vout_tlast),
    .vout_tuser    (vout_tuser)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  video_window sent [$];
  video_window in_feature;
  video_window in_network;
  video_window in_output;
  int unsigned threshold_of [int unsigned];
  logic        buffer_of [int unsigned];
  int          cycle;
  int          errors;
  int          f0_checked;
  int          beats_checked;
  int          tiles_done;
  int          f0_cycles_max;
  int          out_cycles_max;
  int          malformed_sent;
  int          lost_tiles;
  int          out_cycles_min;
  int          seen_static;
  int          seen_direction [3];
  int          seen_low_clamp;
  int          seen_high_clamp;
  int          drops_seen;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Stream source
  // ==========================================================================

  int unsigned valid_percent;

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
  endtask

  task automatic send_window(video_window window, int cut);
    for (int b = 0; b < BEATS; b++) begin
      logic [13:0] user;
      user = (b == 0) ? {12'(window.tile), 1'(window.parity), 1'b1} : 14'd0;
      if (cut >= 0 && b == cut) begin
        send_beat(window.beat(b), user, 1'b1);
        return;
      end
      send_beat(window.beat(b), user, b == BEATS - 1);
    end
  endtask

  initial begin
    vin_tvalid    = 1'b0;
    vin_tdata     = '0;
    vin_tuser     = '0;
    vin_tlast     = 1'b0;
    valid_percent = 100;
    wait (core_rst_n);
    repeat (3) @(negedge clk);
    for (int tile = 0; tile < TILES; tile++) begin
      video_window window;
      window = new();
      window.fill(tile % 4);
      window.parity = $urandom_range(0, 1);
      window.tile   = 100 + tile;
      valid_percent = (tile % 3 == 2) ? 70 : 100;

      // A malformed window in the stream must leave no trace
      if (tile == 5) begin
        video_window junk;
        junk = new();
        junk.fill(0);
        junk.tile = 4000;
        send_window(junk, 133);
        malformed_sent++;
      end

      sent.push_back(window);
      threshold_of[window.tile] = (tile % 4 == 1) ? 40 : $urandom_range(0, 300);
      send_window(window, -1);

      // Reset in the middle of this tile's output, with nothing else queued
      if (tile == RESET_TILE) begin
        while (!(in_output != null && in_output.tile == window.tile && beat_index >= 50)) begin
          @(negedge clk);
        end
        core_rst_n = 1'b0;
        repeat (4) @(negedge clk);
        core_rst_n = 1'b1;
        lost_tiles++;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (drop_event) begin
      drops_seen++;
    end
  end

  // ==========================================================================
  // Engine stand-in
  // ==========================================================================

  // Written flags, because a two-state simulator has no x to mark a word
  logic [ACT_W-1:0] a_image [BANDS][256];
  logic             a_written [BANDS][256];
  logic [ACT_W-1:0] s_image [BANDS][128];
  logic             s_busy;
  int               f0_start_time;
  int               out_start_time;

  initial begin
    win_take  = 1'b0;
    f0_start  = 1'b0;
    out_start = 1'b0;
    s_busy    = 1'b0;
  end

  // Take and F0
  initial begin
    wait (core_rst_n);
    forever begin
      @(negedge clk);
      if (win_ready && in_feature == null && in_network == null) begin
        in_feature = sent.pop_front();
        if (win_parity !== 1'(in_feature.parity) || win_tile !== 12'(in_feature.tile)) begin
          fail($sformatf("window %0d: parity %0d tile %0d", in_feature.tile, win_parity, win_tile));
        end
        win_take      = 1'b1;
        f0_start      = 1'b1;
        f0_buf        = win_buf;
        f0_parity     = win_parity;
        f0_motion_th  = 10'(threshold_of[in_feature.tile]);
        buffer_of[in_feature.tile] = win_buf;
        f0_start_time = cycle;
        @(negedge clk);
        win_take = 1'b0;
        f0_start = 1'b0;
        for (int band = 0; band < BANDS; band++) begin
          for (int a = 0; a < 256; a++) begin
            a_written[band][a] = 1'b0;
          end
        end
        while (!f0_done) begin
          @(negedge clk);
        end
        check_f0(in_feature);
        if (cycle - f0_start_time > f0_cycles_max) begin
          f0_cycles_max = cycle - f0_start_time;
        end
        in_network = in_feature;
        in_feature = null;
      end
    end
  end

  always @(posedge clk) begin
    for (int band = 0; band < BANDS; band++) begin
      if (f0_we[band]) begin
        if (in_feature == null) begin
          fail("F0 write outside F0");
        end else if (a_written[band][f0_addr[band]]) begin
          fail($sformatf("F0 band %0d address %0d written twice", band, f0_addr[band]));
        end
        a_image[band][f0_addr[band]]   = f0_data[band];
        a_written[band][f0_addr[band]] = 1'b1;
      end
    end
  end

  task automatic check_f0(video_window window);
    int bad;
    bad = 0;
    for (int r = 0; r < FULL_ROWS; r++) begin
      for (int c = 0; c < FULL_COLS; c++) begin
        logic [63:0] expected;
        logic [63:0] actual;
        expected = window.f0_word(threshold_of[window.tile], r, c);
        actual   = a_image[r / 3][FULL_COLS * (r % 3) + c];
        if (!a_written[r / 3][FULL_COLS * (r % 3) + c]) begin
          fail($sformatf("tile %0d F0 (%0d, %0d) not written", window.tile, r, c));
        end
        f0_checked++;
        if (actual !== expected) begin
          bad++;
          if (bad <= 4) begin
            fail($sformatf("tile %0d F0 (%0d, %0d): %h, expected %h", window.tile, r, c, actual, expected));
          end
        end
      end
    end
    for (int band = 0; band < BANDS; band++) begin
      for (int a = 3 * FULL_COLS; a < 256; a++) begin
        if (a_written[band][a]) begin
          fail($sformatf("F0 band %0d written at %0d", band, a));
        end
      end
    end
    if (bad > 0) begin
      fail($sformatf("tile %0d: %0d F0 words differ", window.tile, bad));
    end
  endtask

  // Network stand-in and output start
  initial begin
    wait (core_rst_n);
    forever begin
      @(negedge clk);
      if (in_network != null && !s_busy) begin
        repeat ($urandom_range(0, 200)) @(negedge clk);
        for (int oy = 0; oy < OUT_ROWS; oy++) begin
          for (int q = 0; q < OUT_COLS / 4; q++) begin
            logic [63:0] word;
            for (int n = 0; n < 4; n++) begin
              logic [7:0] residual;
              logic [3:0] weight;
              residual = (in_network.tile % 4 == 3) ? ($urandom_range(0, 1) ? 8'h7F : 8'h80) : 8'($urandom);
              weight   = (in_network.tile % 4 == 3) ? 4'd15 : 4'($urandom);
              word[16*n +: 16] = {4'd0, weight, residual};
            end
            s_image[oy / 2][96 + 12 * (oy % 2) + q] = word;
          end
        end
        s_busy         = 1'b1;
        in_output      = in_network;
        in_network     = null;
        out_start      = 1'b1;
        out_buf        = buffer_of[in_output.tile];
        out_parity     = 1'(in_output.parity);
        out_motion_th  = 10'(threshold_of[in_output.tile]);
        out_tile       = 12'(in_output.tile);
        out_start_time = cycle;
        @(negedge clk);
        out_start = 1'b0;
      end
    end
  end

  // S read, three cycles
  logic [ACT_W-1:0] s_pipe [3];

  always @(posedge clk) begin
    s_pipe[0]    <= out_s_re ? s_image[out_s_bank][out_s_addr] : {ACT_W{1'b1}};
    s_pipe[1]    <= s_pipe[0];
    s_pipe[2]    <= s_pipe[1];
    if (out_s_re && !s_busy) begin
      fail("S read outside output");
    end
  end

  assign out_s_rdata = s_pipe[2];

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int           beat_index;
  logic [79:0]  held_data;
  logic         held;

  initial begin
    vout_tready = 1'b0;
    forever begin
      @(negedge clk);
      vout_tready = (tiles_done % 3 == 1) ? ($urandom_range(0, 99) < 40) : ($urandom_range(0, 99) < 95);
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      if (vout_tvalid !== 1'b0 || vin_tready !== 1'b0) begin
        fail("transfer offered in reset");
      end
      if (in_output != null) begin
        in_output  = null;
        s_busy     = 1'b0;
        beat_index = 0;
        held       <= 1'b0;
      end
    end else begin
      if (held && !(vout_tvalid && vout_tdata === held_data)) begin
        fail("output beat changed under backpressure");
      end
      held      <= vout_tvalid && !vout_tready;
      held_data <= vout_tdata;
      if (vout_tvalid && vout_tready) begin
        check_beat();
      end
      if (out_done) begin
        if (in_output == null || beat_index != 0) begin
          fail("out_done out of place");
        end else begin
          if (cycle - out_start_time > out_cycles_max) begin
            out_cycles_max = cycle - out_start_time;
          end
          if (out_cycles_min == 0 || cycle - out_start_time < out_cycles_min) begin
            out_cycles_min = cycle - out_start_time;
          end
          in_output = null;
          s_busy    = 1'b0;
          tiles_done++;
        end
      end
    end
  end

  task automatic check_beat();
    int oy;
    int q;
    if (in_output == null) begin
      fail("beat without a tile");
      return;
    end
    oy = beat_index / 12;
    q  = beat_index % 12;
    if (vout_tuser !== {12'(in_output.tile), 1'(beat_index == 0)}) begin
      fail($sformatf("tile %0d beat %0d tuser %h", in_output.tile, beat_index, vout_tuser));
    end
    if (vout_tlast !== (beat_index == OUT_BEATS - 1)) begin
      fail($sformatf("tile %0d beat %0d tlast %b", in_output.tile, beat_index, vout_tlast));
    end
    for (int n = 0; n < 4; n++) begin
      int unsigned fy;
      int unsigned fc;
      int unsigned motion;
      int          direction;
      logic [15:0] s_pixel;
      logic [19:0] expected;
      int unsigned y;
      in_output.fallback(threshold_of[in_output.tile], oy + 6, 4 * q + n + 6, fy, fc, motion, direction);
      s_pixel  = s_image[oy / 2][96 + 12 * (oy % 2) + q][16*n +: 16];
      y        = blend(fy, int'($signed(s_pixel[7:0])), s_pixel[11:8]);
      expected = {10'(fc), 10'(y)};
      if (((oy + 6) % 2) != in_output.parity) begin
        if (motion > threshold_of[in_output.tile]) begin
          seen_direction[direction + 1]++;
        end else begin
          seen_static++;
        end
      end
      if (y == 0 && int'(fy) + ((4 * int'(s_pixel[11:8]) * int'($signed(s_pixel[7:0])) + 8) >>> 4) < 0) begin
        seen_low_clamp++;
      end
      if (y == 1023 && int'(fy) + ((4 * int'(s_pixel[11:8]) * int'($signed(s_pixel[7:0])) + 8) >>> 4) > 1023) begin
        seen_high_clamp++;
      end
      beats_checked++;
      if (vout_tdata[20*n +: 20] !== expected) begin
        fail($sformatf("tile %0d (%0d, %0d): %h, expected %h (fy %0d r %0d w %0d)", in_output.tile,
                       oy, 4 * q + n, vout_tdata[20*n +: 20], expected, fy,
                       $signed(s_pixel[7:0]), s_pixel[11:8]));
      end
    end
    beat_index = (beat_index + 1) % OUT_BEATS;
    if (out_done_buf !== buffer_of[in_output.tile]) begin
      fail("out_done_buf");
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors         = 0;
    beat_index     = 0;
    held           = 1'b0;
    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;
    fork
      wait (tiles_done + lost_tiles == TILES);
      #(TIME_LIMIT);
    join_any
    repeat (20) @(negedge clk);
    if (tiles_done + lost_tiles != TILES || lost_tiles != 1) begin
      fail($sformatf("time out after %0d tiles", tiles_done));
    end
    if (drops_seen != malformed_sent) begin
      fail($sformatf("%0d drop events for %0d malformed windows", drops_seen, malformed_sent));
    end
    if (f0_cycles_max > F0_LIMIT) begin
      fail($sformatf("F0 took %0d cycles", f0_cycles_max));
    end
    if (seen_static == 0 || seen_direction[0] == 0 || seen_direction[1] == 0 ||
        seen_direction[2] == 0 || seen_low_clamp == 0 || seen_high_clamp == 0) begin
      fail($sformatf("cases not reached: static %0d, d* -1/0/+1 %0d/%0d/%0d, clamp %0d/%0d",
                     seen_static, seen_direction[0], seen_direction[1], seen_direction[2],
                     seen_low_clamp, seen_high_clamp));
    end
    $display("FIGURE interpolated_static %0d", seen_static);
    $display("FIGURE interpolated_moving %0d %0d %0d", seen_direction[0], seen_direction[1],
             seen_direction[2]);
    $display("FIGURE blend_clamped %0d %0d", seen_low_clamp, seen_high_clamp);
    $display("FIGURE f0_words_checked %0d", f0_checked);
    $display("FIGURE out_pixels_checked %0d", beats_checked);
    $display("FIGURE f0_cycles %0d", f0_cycles_max);
    $display("FIGURE out_cycles_min %0d", out_cycles_min);
    $display("FIGURE out_cycles_max %0d", out_cycles_max);
    if (errors == 0 && f0_checked == TILES * FULL_ROWS * FULL_COLS &&
        beats_checked > (TILES - 1) * OUT_ROWS * OUT_COLS) begin
      $display("PASS tb_video_path: %0d tiles", tiles_done);
    end else begin
      $error("FAIL tb_video_path: %0d errors", errors);
    end
    $finish;
  end

endmodule
