// ============================================================================
// tb_engine.sv
// Engine testbench against the model's bank images
// ============================================================================

module tb_engine;
  import dei_pkg::*;
  import dei_engine_pkg::*;

  // 1 runs the tile RTL, 0 the behavioural model
  parameter bit RTL_TILE    = 1'b0;
  parameter int FILL_CYCLES = 420;

  // ==========================================================================
  // Clock, reset and engine
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = !clk;

  logic                        win_ready;
  logic                        win_buf;
  logic                        win_parity;
  logic [TILE_NUM_W-1:0]       win_tile;
  logic                        win_take;
  logic                        cfg_enable;
  logic [PIXEL_W-1:0]          cfg_motion_th;
  logic [31:0]                 cfg_layer [LAYERS];
  logic [15:0]                 cfg_sat4 [LAYERS];
  logic                        wt_wr_req;
  logic                        wt_wr_ram;
  logic [7:0]                  wt_wr_addr;
  logic [127:0]                wt_wr_data;
  logic                        wt_wr_ack;
  logic                        busy;
  logic                        tile_done;
  logic                        f0_start;
  logic                        f0_buf;
  logic                        f0_parity;
  logic [PIXEL_W-1:0]          f0_motion_th;
  logic                        f0_done;
  logic                        f0_we   [BANDS];
  logic [7:0]                  f0_addr [BANDS];
  logic [ACT_W-1:0]            f0_data [BANDS];
  logic                        out_start;
  logic                        out_buf;
  logic                        out_parity;
  logic [PIXEL_W-1:0]          out_motion_th;
  logic [TILE_NUM_W-1:0]       out_tile;
  logic                        out_done;
  logic                        out_s_re;
  logic [2:0]                  out_s_bank;
  logic [6:0]                  out_s_addr;
  logic [ACT_W-1:0]            out_s_rdata;
  logic                        tile_wt_load   [BANDS];
  logic [SLOT_W-1:0]           tile_wt_slot   [BANDS];
  logic [WEIGHT_W-1:0]         tile_wt_data   [BANDS];
  logic [SLOT_W-1:0]           tile_ctl_slot  [BANDS];
  logic                        tile_ctl_first [BANDS];
  logic                        tile_ctl_last  [BANDS];
  logic [ACT_W-1:0]            tile_act_data  [BANDS];
  logic [COLUMNS*SCALE_W-1:0]  tile_q_scale   [BANDS];
  logic [SHIFT_W-1:0]          tile_q_shift   [BANDS];
  logic                        tile_q_relu    [BANDS];
  logic [COLUMNS-1:0]          tile_q_sat4    [BANDS];
  logic                        tile_res_valid [BANDS];
  logic [RESULT_W-1:0]         tile_res_data  [BANDS];

  dei_engine u_engine (
    .gclk           (clk),
    .core_rst_n     (rst_n),
    .win_ready      (win_ready),
    .win_buf        (win_buf),
    .win_parity     (win_parity),
    .win_tile       (win_tile),
    .win_take       (win_take),
    .cfg_enable     (cfg_enable),
    .cfg_motion_th  (cfg_motion_th),
    .cfg_layer      (cfg_layer),
    .cfg_sat4       (cfg_sat4),
    .wt_wr_req      (wt_wr_req),
    .wt_wr_ram      (wt_wr_ram),
    .wt_wr_addr     (wt_wr_addr),
    .wt_wr_data     (wt_wr_data),
    .wt_wr_ack      (wt_wr_ack),
    .busy           (busy),
    .tile_done      (tile_done),
    .f0_start       (f0_start),
    .f0_buf         (f0_buf),
    .f0_parity      (f0_parity),
    .f0_motion_th   (f0_motion_th),
    .f0_done        (f0_done),
    .f0_we          (f0_we),
    .f0_addr        (f0_addr),
    .f0_data        (f0_data),
    .out_start      (out_start),
    .out_buf        (out_buf),
    .out_parity     (out_parity),
    .out_motion_th  (out_motion_th),
    .out_tile       (out_tile),
    .out_done       (out_done),
    .out_s_re       (out_s_re),
    .out_s_bank     (out_s_bank),
    .out_s_addr     (out_s_addr),
    .out_s_rdata    (out_s_rdata),
    .tile_wt_load   (tile_wt_load),
    .tile_wt_slot   (tile_wt_slot),
    .tile_wt_data   (tile_wt_data),
    .tile_ctl_slot  (tile_ctl_slot),
    .tile_ctl_first (tile_ctl_first),
    .tile_ctl_last  (tile_ctl_last),
    .tile_act_data  (tile_act_data),
    .tile_q_scale   (tile_q_scale),
    .tile_q_shift   (tile_q_shift),
    .tile_q_relu    (tile_q_relu),
    .tile_q_sat4    (tile_q_sat4),
    .tile_res_valid (tile_res_valid),
    .tile_res_data  (tile_res_data)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  for (genvar k = 0; k < BANDS; k++) begin : u_tile
    if (RTL_TILE) begin : g_rtl
      logic [TILE_CHAINS-1:0] scan_out;
      dei_tile u_tile (
        .clk       (clk),
        .rst_n     (rst_n),
        .wt_load   (tile_wt_load[k]),
        .wt_slot   (tile_wt_slot[k]),
        .wt_data   (tile_wt_data[k]),
        .ctl_slot  (tile_ctl_slot[k]),
        .ctl_first (tile_ctl_first[k]),
        .ctl_last  (tile_ctl_last[k]),
        .act_data  (tile_act_data[k]),
        .q_scale   (tile_q_scale[k]),
        .q_shift   (tile_q_shift[k]),
        .q_relu    (tile_q_relu[k]),
        .q_sat4    (tile_q_sat4[k]),
        .res_valid (tile_res_valid[k]),
        .res_data  (tile_res_data[k]),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   ('0),
        .scan_out  (scan_out)
      );
    end else begin : g_model
      tb_tile_model #(
        .BAND (k)
      ) u_tile (
        .clk       (clk),
        .rst_n     (rst_n),
        .wt_load   (tile_wt_load[k]),
        .wt_slot   (tile_wt_slot[k]),
        .wt_data   (tile_wt_data[k]),
        .ctl_slot  (tile_ctl_slot[k]),
        .ctl_first (tile_ctl_first[k]),
        .ctl_last  (tile_ctl_last[k]),
        .act_data  (tile_act_data[k]),
        .q_scale   (tile_q_scale[k]),
        .q_shift   (tile_q_shift[k]),
        .q_relu    (tile_q_relu[k]),
        .q_sat4    (tile_q_sat4[k]),
        .res_valid (tile_res_valid[k]),
        .res_data  (tile_res_data[k])
      );
    end
  end

  // ==========================================================================
  // Feature unit stand-in
  // ==========================================================================

  tb_feature_model #(
    .FILL_CYCLES (FILL_CYCLES)
  ) u_feature (
    .clk      (clk),
    .rst_n    (rst_n),
    .f0_start (f0_start),
    .f0_done  (f0_done),
    .f0_we    (f0_we),
    .f0_addr  (f0_addr),
    .f0_data  (f0_data)
  );

  // ==========================================================================
  // Expected bank images
  // ==========================================================================

  localparam int IMAGES   = 7;
  localparam int I_A_F0   = 0;
  localparam int I_B_E1   = 1;
  localparam int I_S_E1   = 2;
  localparam int I_A_DN   = 3;
  localparam int I_B_H1   = 4;
  localparam int I_A_D1   = 5;
  localparam int I_S_HEAD = 6;

  string image_name [IMAGES] = '{"a_f0", "b_e1", "s_e1", "a_dn", "b_h1", "a_d1", "s_head"};

  // Band k, word a at k * 256 + a, or k * 128 + a in set S
  logic [ACT_W-1:0] expected [IMAGES][BANDS * 256];

  function automatic int place(input int image, input int k, input int a);
    return (image == I_S_E1 || image == I_S_HEAD) ? 128 * k + a : 256 * k + a;
  endfunction

  // Words of band k that a layer writes
  function automatic bit written(input int image, input int k, input int a);
    case (image)
      I_A_F0:   return a < 168;
      I_B_E1:   return a < 84;
      I_S_E1:   return a < 84;
      I_A_DN:   return a < ((k % 2 == 0) ? 112 : 56);
      I_B_H1:   return a < ((k % 2 == 0) ? 56 : 28);
      I_A_D1:   return a < 96;
      default:  return a >= 96 && a < 120;
    endcase
  endfunction

  // ==========================================================================
  // Layer checks, two cycles after the last write reached its port
  // ==========================================================================

  logic [IMAGES-1:0] check_now;
  logic [IMAGES-1:0] check_delay [2];
  int                checks [IMAGES];
  int                mismatches [BANDS];

  always_comb begin
    check_now = '0;
    if (f0_done) begin
      check_now[I_A_F0] = 1'b1;
    end
    if (u_engine.u_sequencer.seg_start) begin
      case (u_engine.u_sequencer.seg)
        3'd1:    check_now[I_B_E1] = 1'b1;
        3'd2:    check_now[I_A_DN] = 1'b1;
        3'd4:    check_now[I_B_H1] = 1'b1;
        3'd5:    check_now[I_A_D1] = 1'b1;
        default: ;
      endcase
      check_now[I_S_E1] = check_now[I_B_E1];
    end
    if (out_start) begin
      check_now[I_S_HEAD] = 1'b1;
    end
  end

  // Nothing is counted on an edge with the core in reset, so that restart()
  // at the end of a reset of one or two cycles meets no count still in flight
  always @(posedge clk) begin
    check_delay[0] <= rst_n ? check_now : '0;
    check_delay[1] <= rst_n ? check_delay[0] : '0;
    for (int i = 0; i < IMAGES; i++) begin
      if (rst_n && check_delay[1][i]) begin
        checks[i] <= checks[i] + 1;
      end
    end
  end

  for (genvar k = 0; k < BANDS; k++) begin : g_check
    always @(posedge clk) begin
      logic [ACT_W-1:0] word;
      for (int i = 0; i < IMAGES; i++) begin
        if (rst_n && check_delay[1][i]) begin
          for (int a = 0; a < 256; a++) begin
            if (written(i, k, a)) begin
              case (i)
                I_A_F0, I_A_DN, I_A_D1: word = u_engine.u_band[k].u_bank.u_bank_a.u_macro.mem[a];
                I_B_E1, I_B_H1:         word = u_engine.u_band[k].u_bank.u_bank_b.u_macro.mem[a];
                default:                word = u_engine.u_band[k].u_bank.u_bank_s.u_macro.mem[a[6:0]];
              endcase
              if (word !== expected[i][place(i, k, a)]) begin
                mismatches[k] = mismatches[k] + 1;
                if (mismatches[k] <= 5) begin
                  $error("%s band %0d word %0d: %016x, model %016x", image_name[i], k, a,
                         word, expected[i][place(i, k, a)]);
                end
              end
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Output unit stand-in: reads HEAD's words through the S port
  // ==========================================================================

  int               out_cycle;
  logic             out_active;
  logic [2:0]       out_valid;
  logic [2:0]       out_bank_pipe [3];
  logic [6:0]       out_addr_pipe [3];
  int               out_words;
  int               out_mismatches;
  int               out_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_done   <= 1'b0;
      out_s_re   <= 1'b0;
      out_valid  <= '0;
    end else begin
      out_done <= 1'b0;
      out_s_re <= 1'b0;
      if (out_start) begin
        out_active <= 1'b1;
        out_cycle  <= 0;
      end else if (out_active) begin
        out_cycle <= out_cycle + 1;
        if (out_cycle < 192) begin
          out_s_re   <= 1'b1;
          out_s_bank <= 3'(out_cycle / 24);
          out_s_addr <= 7'(96 + out_cycle % 24);
        end
        if (out_cycle == out_cycles - 1) begin
          out_done   <= 1'b1;
          out_active <= 1'b0;
        end
      end
      out_valid        <= {out_valid[1:0], out_s_re};
      out_bank_pipe[0] <= out_s_bank;
      out_addr_pipe[0] <= out_s_addr;
      for (int n = 1; n < 3; n++) begin
        out_bank_pipe[n] <= out_bank_pipe[n-1];
        out_addr_pipe[n] <= out_addr_pipe[n-1];
      end
      if (out_valid[2]) begin
        out_words <= out_words + 1;
        if (out_s_rdata !== expected[I_S_HEAD][place(I_S_HEAD, int'(out_bank_pipe[2]), int'(out_addr_pipe[2]))]) begin
          out_mismatches <= out_mismatches + 1;
          $error("S read band %0d word %0d: %016x, model %016x", out_bank_pipe[2], out_addr_pipe[2],
                 out_s_rdata, expected[I_S_HEAD][place(I_S_HEAD, int'(out_bank_pipe[2]), int'(out_addr_pipe[2]))]);
        end
      end
    end
  end

  // ==========================================================================
  // Bank reads at each reader
  // ==========================================================================

  // Reader r of bank k is the feeder of band k+r-1, reading with direction
  // bit 2-r. The expected word is taken from the macro's memory on the edge
  // where the macro reads it, and compared in cycle 3 after the port, when
  // the feeder picks from it. A reader that asked for nothing must see zero.
  int   read_words   [BANDS][3];
  int   read_errors  [BANDS][3];
  int   merge_words  [BANDS];
  int   merge_errors [BANDS];
  logic reads_on = 1'b0;

  // From the first release of the core reset on, through later resets
  always @(posedge clk) begin
    if (rst_n) begin
      reads_on <= 1'b1;
    end
  end

  function automatic string read_text(input logic [2:0] asked, input logic [7:0] addr,
                                      input logic [ACT_W-1:0] word);
    if (asked[SET_A]) begin
      return $sformatf("macro A word %0d %016x", addr, word);
    end else if (asked[SET_B]) begin
      return $sformatf("macro B word %0d %016x", addr, word);
    end else if (asked[SET_S]) begin
      return $sformatf("macro S word %0d %016x", addr[6:0], word);
    end
    return "no read";
  endfunction

  for (genvar k = 0; k < BANDS; k++) begin : g_read
    for (genvar r = 0; r < 3; r++) begin : g_reader
      localparam int FEEDER = k + r - 1;

      logic [2:0]       asked;
      logic [7:0]       addr;
      logic [ACT_W-1:0] feeder_word;
      logic [2:0]       asked_q [1:3];
      logic [7:0]       addr_q  [1:3];
      logic [ACT_W-1:0] word_q  [2:3];
      logic [ACT_W-1:0] bank_word;

      if (FEEDER >= 0 && FEEDER < BANDS) begin : g_feeder
        assign asked       = (u_engine.rd_en[FEEDER] && u_engine.rd_dir[FEEDER][2-r])
                           ? u_engine.rd_set[FEEDER] : 3'b000;
        assign addr        = u_engine.rd_addr[FEEDER];
        assign feeder_word = u_engine.u_band[FEEDER].u_feeder.rdata[2-r];
      end else begin : g_edge
        assign asked       = 3'b000;
        assign addr        = 8'd0;
        assign feeder_word = '0;
      end

      assign bank_word = u_engine.u_band[k].u_bank.rdata[r];

      always @(posedge clk) begin
        asked_q[1] <= asked;
        addr_q[1]  <= addr;
        for (int n = 2; n <= 3; n++) begin
          asked_q[n] <= asked_q[n-1];
          addr_q[n]  <= addr_q[n-1];
        end

        // Macro read
        if (asked_q[1][SET_A]) begin
          word_q[2] <= u_engine.u_band[k].u_bank.u_bank_a.u_macro.mem[addr_q[1]];
        end else if (asked_q[1][SET_B]) begin
          word_q[2] <= u_engine.u_band[k].u_bank.u_bank_b.u_macro.mem[addr_q[1]];
        end else if (asked_q[1][SET_S]) begin
          word_q[2] <= u_engine.u_band[k].u_bank.u_bank_s.u_macro.mem[addr_q[1][6:0]];
        end else begin
          word_q[2] <= '0;
        end
        word_q[3] <= word_q[2];

        // Bank's register and the feeder's input
        if (reads_on && !$isunknown(asked_q[3])) begin
          if (asked_q[3] != 3'b000) begin
            read_words[k][r] = read_words[k][r] + 1;
          end
          if (bank_word !== word_q[3] || feeder_word !== word_q[3]) begin
            read_errors[k][r] = read_errors[k][r] + 1;
            if (read_errors[k][r] <= 3 && bank_word !== word_q[3]) begin
              $error("bank %0d reader %0d: %016x, %s", k, r, bank_word,
                     read_text(asked_q[3], addr_q[3], word_q[3]));
            end
            if (read_errors[k][r] <= 3 && feeder_word !== word_q[3]) begin
              $error("feeder %0d neighbour %0d: %016x, %s", FEEDER, 2 - r, feeder_word,
                     read_text(asked_q[3], addr_q[3], word_q[3]));
            end
          end
        end
      end
    end

    // Own feeder's H1 merge read, the low half of the B word
    logic               merge_q      [1:3];
    logic [7:0]         merge_addr_q [1:3];
    logic [ACT_W/2-1:0] merge_word_q [2:3];

    always @(posedge clk) begin
      merge_q[1]      <= u_engine.mr_b[k];
      merge_addr_q[1] <= u_engine.wr_addr[k];
      for (int n = 2; n <= 3; n++) begin
        merge_q[n]      <= merge_q[n-1];
        merge_addr_q[n] <= merge_addr_q[n-1];
      end
      merge_word_q[2] <= u_engine.u_band[k].u_bank.u_bank_b.u_macro.mem[merge_addr_q[1]][ACT_W/2-1:0];
      merge_word_q[3] <= merge_word_q[2];

      if (reads_on && merge_q[3] === 1'b1) begin
        merge_words[k] = merge_words[k] + 1;
        if (u_engine.u_band[k].u_bank.merge_data !== merge_word_q[3]) begin
          merge_errors[k] = merge_errors[k] + 1;
          if (merge_errors[k] <= 3) begin
            $error("bank %0d merge word %0d: %08x, B word low half %08x", k, merge_addr_q[3],
                   u_engine.u_band[k].u_bank.merge_data, merge_word_q[3]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Control and window stand-ins
  // ==========================================================================

  logic [47:0]  axil [4096];
  logic [31:0]  lane_stage [3];
  int           weight_words;

  task automatic write_word(input logic ram, input logic [7:0] addr, input logic [127:0] data);
    wt_wr_req  <= 1'b1;
    wt_wr_ram  <= ram;
    wt_wr_addr <= addr;
    wt_wr_data <= data;
    do begin
      @(posedge clk);
    end while (!wt_wr_ack);
    wt_wr_req <= 1'b0;
    weight_words++;
  endtask

  task automatic load_axil(input string path);
    logic [15:0] addr;
    logic [31:0] data;
    for (int n = 0; n < 4096; n++) begin
      axil[n] = 'x;
    end
    $readmemh(path, axil);
    for (int n = 0; n < 4096 && !$isunknown(axil[n]); n++) begin
      addr = axil[n][47:32];
      data = axil[n][31:0];
      if (addr == 16'h001c) begin
        cfg_motion_th <= data[PIXEL_W-1:0];
      end else if (int'(addr) >= 'h100 && int'(addr) < 'h100 + 8 * LAYERS) begin
        if (addr[2]) begin
          cfg_sat4[(addr - 16'h0100) / 8] <= data[15:0];
        end else begin
          cfg_layer[(addr - 16'h0100) / 8] <= data;
        end
      end else if (addr >= 16'h1000 && addr < 16'h3000) begin
        if (addr[3:2] == 2'd3) begin
          write_word(addr[13], addr[11:4], {data, lane_stage[2], lane_stage[1], lane_stage[0]});
        end else begin
          lane_stage[addr[3:2]] = data;
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string  case_dir;
  int     tiles;
  int     reset_at;
  int     reset_len;
  int     taken;
  int     done_count;
  longint take_cycle [$];
  longint done_cycle [$];
  longint now;
  string  reset_segment;
  string  segment_name [6] = '{"E1", "DN", "H1_P0", "H1_P1", "D1", "HEAD"};
  logic   busy_held;
  int     early_writes;
  int     held_s_writes;

  // Windows and tiles are counted only out of reset, as the image checks are
  always @(posedge clk) begin
    now <= now + 1;
    if (rst_n && win_take) begin
      take_cycle.push_back(now);
      taken    <= taken + 1;
      win_buf  <= !win_buf;
      win_tile <= win_tile + 1;
      if (taken + 1 >= tiles) begin
        win_ready <= 1'b0;
      end
    end
    if (rst_n && tile_done) begin
      done_cycle.push_back(now);
      done_count <= done_count + 1;
    end
  end

  // A weight write during a tile waits until no tile is in flight, and set S
  // is not written while the output unit holds it
  always @(posedge clk) begin
    busy_held <= busy;
    if (wt_wr_ack && busy_held) begin
      early_writes <= early_writes + 1;
    end
    for (int k = 0; k < BANDS; k++) begin
      if (rst_n && u_engine.out_window && u_engine.wr_s[k]) begin
        held_s_writes <= held_s_writes + 1;
        $error("band %0d writes set S while the output unit holds it", k);
      end
    end
  end

  task automatic restart();
    taken      = 0;
    done_count = 0;
    out_words  = 0;
    take_cycle.delete();
    done_cycle.delete();
    for (int i = 0; i < IMAGES; i++) begin
      checks[i] = 0;
    end
  endtask

  initial begin
    int failures;
    int period;
    int reads;
    int merges;
    int read_wrong;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    if (!$value$plusargs("tiles=%d", tiles)) begin
      tiles = 3;
    end
    if (!$value$plusargs("out_cycles=%d", out_cycles)) begin
      out_cycles = 200;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("reset_len=%d", reset_len)) begin
      reset_len = 40;
    end
    if (reset_len < 1) begin
      $fatal(1, "+reset_len=%0d, at least 1 cycle needed", reset_len);
    end
    for (int i = 0; i < IMAGES; i++) begin
      for (int n = 0; n < BANDS * 256; n++) begin
        expected[i][n] = 'x;
      end
      $readmemh({case_dir, "/debug/", image_name[i], ".hex"}, expected[i]);
      if ($isunknown(expected[i][0])) begin
        $fatal(1, "image %s missing in %s", image_name[i], case_dir);
      end
    end
    u_feature.image = expected[I_A_F0];
    $display("case %s, %0d tiles, %s, output unit %0d cycles a tile", case_dir, tiles,
             RTL_TILE ? "tile RTL" : "tile model", out_cycles);

    now            = 0;
    weight_words   = 0;
    early_writes   = 0;
    held_s_writes  = 0;
    out_mismatches = 0;
    restart();
    for (int k = 0; k < BANDS; k++) begin
      mismatches[k]   = 0;
      merge_words[k]  = 0;
      merge_errors[k] = 0;
      for (int r = 0; r < 3; r++) begin
        read_words[k][r]  = 0;
        read_errors[k][r] = 0;
      end
    end
    rst_n      = 1'b0;
    win_ready  = 1'b0;
    win_buf    = 1'b0;
    win_parity = 1'b1;
    win_tile   = 12'h100;
    cfg_enable = 1'b0;
    wt_wr_req  = 1'b0;
    for (int l = 0; l < LAYERS; l++) begin
      cfg_layer[l] = '0;
      cfg_sat4[l]  = '0;
    end
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Weights, scales and layer table, then the tiles
    load_axil({case_dir, "/axil.hex"});
    if (weight_words == 0) begin
      $fatal(1, "no weight words in %s/axil.hex", case_dir);
    end
    @(posedge clk);
    cfg_enable <= 1'b1;
    win_ready  <= 1'b1;

    fork
      // Rewrite one word while the first tile runs; it must wait for idle
      begin
        @(posedge busy);
        repeat (100) @(posedge clk);
        write_word(1'b0, u_engine.u_sequencer.wbase_copy[0],
                   u_engine.u_weight_path.u_ram0.u_macro.mem[u_engine.u_sequencer.wbase_copy[0]]);
      end

      // Core reset inside the first tile: it is dropped, the rest run
      if (reset_at > 0) begin
        wait (now >= reset_at);
        reset_segment = segment_name[u_engine.u_sequencer.seg];
        rst_n <= 1'b0;
        repeat (reset_len) @(posedge clk);
        restart();
        win_ready <= 1'b1;
        rst_n     <= 1'b1;
        $display("core reset from %0d to %0d, in segment %s", reset_at, now, reset_segment);
      end
    join

    fork
      wait (done_count == tiles);
      begin
        repeat (tiles * 8000 + out_cycles * tiles + 20000) @(posedge clk);
        $fatal(1, "time-out: %0d of %0d tiles done", done_count, tiles);
      end
    join_any
    disable fork;
    repeat (10) @(posedge clk);

    // Summary
    failures = 0;
    for (int k = 0; k < BANDS; k++) begin
      failures += mismatches[k];
    end
    failures += out_mismatches;
    for (int i = 0; i < IMAGES; i++) begin
      $display("image %-6s checked %0d times", image_name[i], checks[i]);
      if (checks[i] != tiles) begin
        $error("image %s checked %0d times, expected %0d", image_name[i], checks[i], tiles);
        failures++;
      end
    end
    if (out_words != 192 * tiles) begin
      $error("output unit read %0d S words, expected %0d", out_words, 192 * tiles);
      failures++;
    end
    failures += held_s_writes;
    reads      = 0;
    merges     = 0;
    read_wrong = 0;
    for (int k = 0; k < BANDS; k++) begin
      merges     += merge_words[k];
      read_wrong += merge_errors[k];
      for (int r = 0; r < 3; r++) begin
        reads      += read_words[k][r];
        read_wrong += read_errors[k][r];
      end
    end
    if (reads == 0 || merges == 0) begin
      $error("%0d bank reads and %0d merge reads seen at the readers", reads, merges);
      failures++;
    end
    failures += read_wrong;
    if (early_writes != 0) begin
      $error("%0d weight writes taken while busy", early_writes);
      failures++;
    end
    for (int t = 0; t < tiles; t++) begin
      $display("tile %0d: taken at %0d, done at %0d, %0d cycles", t, take_cycle[t], done_cycle[t],
               done_cycle[t] - take_cycle[t]);
    end
    for (int t = 1; t < tiles; t++) begin
      period = int'(take_cycle[t] - take_cycle[t-1]);
      $display("FIGURE tile_cycles %0d (tile %0d after tile %0d)", period, t, t - 1);
    end
    $display("%0d bank reads and %0d merge reads checked at their readers, %0d wrong", reads,
             merges, read_wrong);
    $display("%0d weight words written, %0d bank mismatches, %0d S read mismatches",
             weight_words, failures - out_mismatches, out_mismatches);
    if (failures == 0) begin
      $display("engine: 1 passed, 0 failed");
    end else begin
      $display("engine: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
