// ============================================================================
// tb_video_cases.sv
// Video path against the reference model's case files
// ============================================================================

`timescale 1ns / 1ps

module tb_video_cases;

  import dei_pkg::*;
  import dei_video_ref_pkg::*;

  localparam int MAX_WINDOWS = 8;
  localparam int TIME_LIMIT  = 200000;
  localparam int LATENCY     = 10;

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

  int errors;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  string        case_dir;
  logic [31:0]  meta [4];
  logic [159:0] vin_beats [MAX_WINDOWS * BEATS];
  logic [127:0] vout_beats [MAX_WINDOWS * OUT_BEATS];
  logic [63:0]  a_f0 [BANDS * 256];
  logic [19:0]  fallback_file [OUT_BEATS * VOUT_PIXELS];
  logic [63:0]  s_head [BANDS * 128];
  int           windows;
  int unsigned  threshold;

  // A missing or short file must fail the run. The values are counted here,
  // because a two-state simulator leaves no x behind a short file.
  task automatic load(string name, int needed, output logic ok);
    int    handle;
    int    values;
    string line;
    handle = $fopen({case_dir, "/", name}, "r");
    ok     = 1'b0;
    if (handle == 0) begin
      fail($sformatf("missing %s/%s", case_dir, name));
      return;
    end
    values = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        values++;
      end
    end
    $fclose(handle);
    ok = values >= needed;
    if (!ok) begin
      fail($sformatf("%s/%s holds %0d values, %0d needed", case_dir, name, values, needed));
    end
  endtask

  task automatic read_case();
    logic ok;
    if (!$value$plusargs("case=%s", case_dir)) begin
      fail("no +case=DIR");
      return;
    end
    windows = 0;
    load("meta.hex", 4, ok);
    if (!ok) begin
      return;
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    if (meta[0] < 1 || meta[0] > MAX_WINDOWS) begin
      fail($sformatf("meta.hex gives %0d windows", meta[0]));
      return;
    end
    threshold = meta[3];
    load("vin.hex", meta[0] * BEATS, ok);
    if (ok) $readmemh({case_dir, "/vin.hex"}, vin_beats);
    load("vout.hex", meta[0] * OUT_BEATS, ok);
    if (ok) $readmemh({case_dir, "/vout.hex"}, vout_beats);
    load("debug/a_f0.hex", BANDS * 256, ok);
    if (ok) $readmemh({case_dir, "/debug/a_f0.hex"}, a_f0);
    load("debug/fallback.hex", OUT_BEATS * VOUT_PIXELS, ok);
    if (ok) $readmemh({case_dir, "/debug/fallback.hex"}, fallback_file);
    load("debug/s_head.hex", BANDS * 128, ok);
    if (ok) $readmemh({case_dir, "/debug/s_head.hex"}, s_head);
    if (errors == 0) begin
      windows = meta[0];
    end
  endtask

  function automatic video_window window_of(int index);
    video_window window;
    window = new();
    window.parity = vin_beats[index * BEATS][121];
    window.tile   = vin_beats[index * BEATS][133:122];
    for (int b = 0; b < BEATS; b++) begin
      logic [119:0] data;
      data = vin_beats[index * BEATS + b][119:0];
      for (int n = 0; n < 6; n++) begin
        window.luma[b / 140][(b % 140) / 10][6 * (b % 10) + n]   = data[20*n +: 10];
        window.chroma[b / 140][(b % 140) / 10][6 * (b % 10) + n] = data[20*n + 10 +: 10];
      end
    end
    return window;
  endfunction

  // ==========================================================================
  // Stream source
  // ==========================================================================

  initial begin
    vin_tvalid = 1'b0;
    vin_tdata  = '0;
    vin_tuser  = '0;
    vin_tlast  = 1'b0;
    wait (core_rst_n);
    repeat (3) @(negedge clk);
    for (int b = 0; b < windows * BEATS; b++) begin
      logic accepted;
      vin_tvalid = 1'b1;
      vin_tdata  = vin_beats[b][119:0];
      vin_tuser  = vin_beats[b][133:120];
      vin_tlast  = vin_beats[b][134];

      // Stimulus changes at the falling edge only, and a beat is taken at the
      // next rising edge if ready is high in that cycle
      do begin
        #(SETTLE);
        accepted = vin_tready;
        @(negedge clk);
      end while (!accepted);
    end
    vin_tvalid = 1'b0;
  end

  // ==========================================================================
  // Engine stand-in
  // ==========================================================================

  // Written flags, because a two-state simulator has no x to mark a word
  logic [ACT_W-1:0] a_image [BANDS][256];
  logic             a_written [BANDS][256];
  logic [ACT_W-1:0] s_image [BANDS][128];
  video_window      current;
  int               tile_index;
  int               f0_compared;
  int               f0_model_compared;
  int               fallback_compared;
  int               vout_compared;
  int               reference_disagree;

  always @(posedge clk) begin
    for (int band = 0; band < BANDS; band++) begin
      if (f0_we[band]) begin
        a_image[band][f0_addr[band]]   = f0_data[band];
        a_written[band][f0_addr[band]] = 1'b1;
      end
    end
  end

  // The bench's own reference must agree with the model's files
  task automatic check_reference(video_window window);
    for (int r = 0; r < FULL_ROWS; r++) begin
      for (int c = 0; c < FULL_COLS; c++) begin
        if (window.f0_word(threshold, r, c) !== a_f0[256 * (r / 3) + FULL_COLS * (r % 3) + c]) begin
          reference_disagree++;
        end
      end
    end
    for (int oy = 0; oy < OUT_ROWS; oy++) begin
      for (int ox = 0; ox < OUT_COLS; ox++) begin
        int unsigned fy;
        int unsigned fc;
        int unsigned motion;
        int          direction;
        window.fallback(threshold, oy + 6, ox + 6, fy, fc, motion, direction);
        if ({10'(fc), 10'(fy)} !== fallback_file[OUT_COLS * oy + ox]) begin
          reference_disagree++;
        end
      end
    end
    if (reference_disagree > 0) begin
      fail($sformatf("bench reference differs from the model in %0d values", reference_disagree));
    end
  endtask

  task automatic run_tile();
    current = window_of(tile_index);
    if (tile_index == 0) begin
      check_reference(current);
    end
    while (!win_ready) begin
      @(negedge clk);
    end
    if (win_tile !== 12'(current.tile) || win_parity !== 1'(current.parity)) begin
      fail($sformatf("window %0d: tile %0d parity %b", tile_index, win_tile, win_parity));
    end
    for (int band = 0; band < BANDS; band++) begin
      for (int a = 0; a < 256; a++) begin
        a_written[band][a] = 1'b0;
      end
    end
    win_take     = 1'b1;
    f0_start     = 1'b1;
    f0_buf       = win_buf;
    f0_parity    = win_parity;
    f0_motion_th = 10'(threshold);
    out_buf      = win_buf;
    @(negedge clk);
    win_take = 1'b0;
    f0_start = 1'b0;
    while (!f0_done) begin
      @(negedge clk);
    end
    @(negedge clk);

    // F0: model image on window 0, bench reference on every window
    for (int band = 0; band < BANDS; band++) begin
      for (int a = 0; a < 256; a++) begin
        if (a < 3 * FULL_COLS) begin
          if (!a_written[band][a]) begin
            fail($sformatf("window %0d F0 band %0d word %0d not written", tile_index, band, a));
          end
          if (tile_index == 0) begin
            f0_model_compared++;
            if (a_image[band][a] !== a_f0[256 * band + a]) begin
              fail($sformatf("F0 band %0d word %0d: %h, model %h", band, a, a_image[band][a],
                             a_f0[256 * band + a]));
            end
          end
          f0_compared++;
          if (a_image[band][a] !== current.f0_word(threshold, 3 * band + a / FULL_COLS, a % FULL_COLS)) begin
            fail($sformatf("window %0d F0 band %0d word %0d differs", tile_index, band, a));
          end
        end else if (a_written[band][a]) begin
          fail($sformatf("F0 band %0d written at %0d", band, a));
        end
      end
    end

    // Output: S from the model on window 0, zero on later windows
    for (int band = 0; band < BANDS; band++) begin
      for (int a = 0; a < 128; a++) begin
        s_image[band][a] = (tile_index == 0) ? s_head[128 * band + a] : '0;
      end
    end
    out_start     = 1'b1;
    out_parity    = 1'(current.parity);
    out_motion_th = 10'(threshold);
    out_tile      = 12'(current.tile);
    @(negedge clk);
    out_start = 1'b0;
    while (!out_done) begin
      @(negedge clk);
    end
  endtask

  initial begin
    win_take  = 1'b0;
    f0_start  = 1'b0;
    out_start = 1'b0;
    wait (core_rst_n);
    for (tile_index = 0; tile_index < windows; tile_index++) begin
      run_tile();
    end
  end

  // S read, three cycles
  logic [ACT_W-1:0] s_pipe [3];

  always @(posedge clk) begin
    s_pipe[0] <= out_s_re ? s_image[out_s_bank][out_s_addr] : {ACT_W{1'b1}};
    s_pipe[1] <= s_pipe[0];
    s_pipe[2] <= s_pipe[1];
  end

  assign out_s_rdata = s_pipe[2];

  // ==========================================================================
  // Fallback and output monitors
  // ==========================================================================

  logic [7:0]  taken_row [LATENCY + 1];
  logic [7:0]  taken_quad [LATENCY + 1];
  logic        taken [LATENCY + 1];

  always @(posedge clk) begin
    taken[0]      <= fb_req_valid && fb_req_ready;
    taken_row[0]  <= fb_req_row;
    taken_quad[0] <= fb_req_quad;
    for (int lag = 1; lag <= LATENCY; lag++) begin
      taken[lag]      <= taken[lag - 1];
      taken_row[lag]  <= taken_row[lag - 1];
      taken_quad[lag] <= taken_quad[lag - 1];
    end
    if (core_rst_n && taken[LATENCY - 1] && tile_index == 0) begin
      for (int n = 0; n < VOUT_PIXELS; n++) begin
        int index;
        index = OUT_COLS * taken_row[LATENCY - 1] + 4 * taken_quad[LATENCY - 1] + n;
        fallback_compared++;
        if ({fb_chroma[n], fb_luma[n]} !== fallback_file[index]) begin
          fail($sformatf("fallback (%0d, %0d): %h, model %h", taken_row[LATENCY - 1],
                         4 * taken_quad[LATENCY - 1] + n, {fb_chroma[n], fb_luma[n]},
                         fallback_file[index]));
        end
      end
    end
  end

  int beat_index;

  initial begin
    vout_tready = 1'b0;
    forever begin
      @(negedge clk);
      vout_tready = $urandom_range(0, 99) < 80;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && vout_tvalid && vout_tready) begin
      logic [127:0] expected;
      expected = vout_beats[OUT_BEATS * tile_index + beat_index];
      vout_compared++;
      if (tile_index == 0) begin
        if ({vout_tlast, vout_tuser, vout_tdata} !== expected[93:0]) begin
          fail($sformatf("tile %0d beat %0d: %h, model %h", tile_index, beat_index,
                         {vout_tlast, vout_tuser, vout_tdata}, expected[93:0]));
        end
      end else begin
        for (int n = 0; n < VOUT_PIXELS; n++) begin
          int unsigned fy;
          int unsigned fc;
          int unsigned motion;
          int          direction;
          current.fallback(threshold, beat_index / 12 + 6, 4 * (beat_index % 12) + n + 6, fy, fc, motion,
                           direction);
          if (vout_tdata[20*n +: 20] !== {10'(fc), 10'(fy)}) begin
            fail($sformatf("tile %0d beat %0d pixel %0d differs from the fallback", tile_index,
                           beat_index, n));
          end
        end
        if ({vout_tlast, vout_tuser} !== expected[93:80]) begin
          fail($sformatf("tile %0d beat %0d flags differ", tile_index, beat_index));
        end
      end
      beat_index = (beat_index + 1) % OUT_BEATS;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors     = 0;
    beat_index = 0;
    read_case();
    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;
    fork
      wait (windows > 0 && tile_index == windows);
      #(TIME_LIMIT);
    join_any
    repeat (10) @(negedge clk);
    if (windows == 0 || tile_index != windows) begin
      fail($sformatf("%0d of %0d windows done", tile_index, windows));
    end
    if (f0_model_compared != BANDS * 3 * FULL_COLS || fallback_compared != OUT_ROWS * OUT_COLS ||
        vout_compared != windows * OUT_BEATS) begin
      fail($sformatf("compared %0d F0 words, %0d fallback pixels, %0d beats", f0_model_compared,
                     fallback_compared, vout_compared));
    end
    $display("FIGURE case %s windows %0d", case_dir, windows);
    $display("FIGURE model_f0_words %0d", f0_model_compared);
    $display("FIGURE model_fallback_pixels %0d", fallback_compared);
    $display("FIGURE model_beats %0d", OUT_BEATS);
    $display("FIGURE reference_f0_words %0d", f0_compared);
    $display("FIGURE reference_beats %0d", vout_compared - OUT_BEATS);
    if (errors == 0) begin
      $display("PASS tb_video_cases %s", case_dir);
    end else begin
      $error("FAIL tb_video_cases %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

endmodule
