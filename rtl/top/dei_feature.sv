// ============================================================================
// dei_feature.sv
// Feature map F0 from a window buffer into set A
// ============================================================================

module dei_feature
  import dei_pkg::*;
(
  input  logic                gclk,
  input  logic                core_rst_n,

  // Engine
  input  logic                f0_start,
  input  logic                f0_buf,
  input  logic                f0_parity,
  input  logic [PIXEL_W-1:0]  f0_motion_th,
  output logic                f0_done,

  // Set A writes
  output logic                f0_we   [BANDS],
  output logic [7:0]          f0_addr [BANDS],
  output logic [ACT_W-1:0]    f0_data [BANDS],

  // Window buffer read
  output logic [1:0]          window_en,
  output logic                window_sel,
  output logic [7:0]          window_addr [2],
  input  logic [VIN_W-1:0]    window_data [2]
);

  localparam int BEATS_PER_LINE = WIN_COLS / VIN_PIXELS;
  localparam int CURRENT_BASE   = FIELD_LINES * BEATS_PER_LINE;
  localparam int PASSES         = 6;
  localparam int LAST_COLUMN    = FULL_COLS + 1;
  localparam int PIXEL_BITS     = 2 * PIXEL_W;

  // Pipeline taps, in cycles after a token leaves the counters
  localparam int LOAD_LAG       = 6;
  localparam int PACK_LAG_A     = 11;
  localparam int PACK_LAG_B     = 13;
  localparam int PACK_LAG_CD    = 12;
  localparam int DONE_LAG       = 13;

  // ==========================================================================
  // Pass geometry
  // ==========================================================================

  // A pass covers row j of four neighbouring bands. Cores A and B take its
  // two interpolated rows, cores C and D its two original rows, and swap
  // tells whether the interpolated rows are those of the odd bands.
  typedef struct packed {
    logic       upper;
    logic [1:0] row_step;
    logic       swap;
    logic [3:0] a_above;
    logic [3:0] a_field;
    logic [3:0] c_line;
  } pass_t;

  function automatic pass_t pass_geometry(input logic [2:0] pass, input logic parity);
    pass_t      geometry;
    logic [4:0] base_row;
    logic [4:0] a_row;
    logic [4:0] c_row;
    geometry.upper    = pass >= 3'd3;
    geometry.row_step = geometry.upper ? 2'(pass - 3'd3) : pass[1:0];
    geometry.swap     = geometry.row_step[0] == parity;
    base_row          = (geometry.upper ? 5'd12 : 5'd0) + 5'(geometry.row_step) + 5'd2;
    a_row             = base_row + (geometry.swap ? 5'd3 : 5'd0);
    c_row             = base_row + (geometry.swap ? 5'd0 : 5'd3);
    geometry.a_above  = 4'((a_row - 5'd1 - 5'(parity)) >> 1);
    geometry.a_field  = 4'((a_row - 5'd1 + 5'(parity)) >> 1);
    geometry.c_line   = 4'((c_row - 5'(parity)) >> 1);
    return geometry;
  endfunction

  // Current lines 2i and 2i + 1 share the base of pair i
  function automatic logic [7:0] current_base(input logic [2:0] pair);
    return 8'(CURRENT_BASE + 32'(pair) * BEATS_PER_LINE);
  endfunction

  function automatic logic [7:0] field_base(input logic [3:0] line);
    return 8'(32'(line) * BEATS_PER_LINE);
  endfunction

  // ==========================================================================
  // Tile copy and counters
  // ==========================================================================

  typedef struct packed {
    logic       last;
    logic [2:0] pass;
    logic [3:0] word;
    logic [2:0] slot;
  } token_t;

  logic                running_q;
  logic [2:0]          pass_q;
  logic [3:0]          word_q;
  logic [2:0]          slot_q;
  logic                parity_q;
  logic [PIXEL_W-1:0]  threshold_q;
  token_t              token;

  assign token.last = (pass_q == 3'(PASSES - 1)) && (word_q == 4'(BEATS_PER_LINE - 1)) &&
                      (slot_q == 3'(VIN_PIXELS - 1));
  assign token.pass = pass_q;
  assign token.word = word_q;
  assign token.slot = slot_q;

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      running_q <= 1'b0;
    end else if (f0_start) begin
      running_q <= 1'b1;
    end else if (token.last) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (f0_start) begin
      pass_q      <= 3'd0;
      word_q      <= 4'd0;
      slot_q      <= 3'd0;
      window_sel  <= f0_buf;
      parity_q    <= f0_parity;
      threshold_q <= f0_motion_th;
    end else if (running_q) begin
      if (slot_q == 3'(VIN_PIXELS - 1)) begin
        slot_q <= 3'd0;
        if (word_q == 4'(BEATS_PER_LINE - 1)) begin
          word_q <= 4'd0;
          pass_q <= pass_q + 3'd1;
        end else begin
          word_q <= word_q + 4'd1;
        end
      end else begin
        slot_q <= slot_q + 3'd1;
      end
    end
  end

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

  always_ff @(posedge gclk) begin
    if (core_rst_n && reset_seen) begin
      a_start: assert (!(f0_start && running_q));
    end
  end

  // Token delay line
  logic    token_valid_q [1:DONE_LAG];
  token_t  token_q [1:DONE_LAG];

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      for (int lag = 1; lag <= DONE_LAG; lag++) begin
        token_valid_q[lag] <= 1'b0;
      end
    end else begin
      token_valid_q[1] <= running_q;
      for (int lag = 2; lag <= DONE_LAG; lag++) begin
        token_valid_q[lag] <= token_valid_q[lag - 1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    token_q[1] <= token;
    for (int lag = 2; lag <= DONE_LAG; lag++) begin
      token_q[lag] <= token_q[lag - 1];
    end
  end

  // ==========================================================================
  // Window reads
  // ==========================================================================

  // Six cycles a word: slot 0 reads the current lines of core A, slot 1 its
  // previous and next lines, slots 2 and 3 the same for core B, slot 4 the
  // lines of cores C and D, and slot 5 is idle. The pass geometry, the line
  // bases and the word offset take one stage each.
  // verilator lint_off UNUSEDSIGNAL
  pass_t      geometry_q;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0] read_line;
  logic [7:0] read_even;
  logic [7:0] read_odd;

  always_ff @(posedge gclk) begin
    geometry_q <= pass_geometry(pass_q, parity_q);
  end

  always_comb begin
    case (token_q[1].slot)
      3'd0, 3'd2: begin
        read_line = geometry_q.a_above + ((token_q[1].slot == 3'd2) ? 4'd3 : 4'd0);
        if (read_line[0]) begin
          read_even = current_base(3'((read_line + 4'd1) >> 1));
          read_odd  = current_base(read_line[3:1]);
        end else begin
          read_even = current_base(read_line[3:1]);
          read_odd  = current_base(3'((read_line + 4'd1) >> 1));
        end
      end
      3'd1, 3'd3: begin
        read_line = geometry_q.a_field + ((token_q[1].slot == 3'd3) ? 4'd3 : 4'd0);
        read_even = field_base(read_line);
        read_odd  = field_base(read_line);
      end
      default: begin
        read_line = geometry_q.c_line;
        if (read_line[0]) begin
          read_even = current_base(3'((read_line + 4'd3) >> 1));
          read_odd  = current_base(read_line[3:1]);
        end else begin
          read_even = current_base(read_line[3:1]);
          read_odd  = current_base(3'((read_line + 4'd3) >> 1));
        end
      end
    endcase
  end

  logic       read_en_q;
  logic [7:0] read_base_q [2];
  logic [3:0] read_word_q;

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      read_en_q <= 1'b0;
      window_en <= 2'b00;
    end else begin
      read_en_q <= token_valid_q[1] && token_q[1].slot != 3'd5;
      window_en <= {2{read_en_q}};
    end
  end

  always_ff @(posedge gclk) begin
    read_base_q[0] <= read_even;
    read_base_q[1] <= read_odd;
    read_word_q    <= token_q[1].word;
    window_addr[0] <= read_base_q[0] + 8'(read_word_q);
    window_addr[1] <= read_base_q[1] + 8'(read_word_q);
  end

  // ==========================================================================
  // Line lanes
  // ==========================================================================

  // Each lane holds one word and shifts out a pixel a cycle. The current
  // lines keep two more luma samples and one chroma sample for the taps.
  typedef enum int {
    A_ABOVE, A_BELOW, A_PREV, A_NEXT,
    B_ABOVE, B_BELOW, B_PREV, B_NEXT,
    C_LINE, D_LINE,
    LINE_LANES
  } lane_t;

  logic [VIN_W-1:0]     lane_q [LINE_LANES];
  logic [PIXEL_W-1:0]   tap_luma_q [LINE_LANES][2];
  logic [PIXEL_W-1:0]   tap_chroma_q [LINE_LANES];
  // verilator lint_off UNUSEDSIGNAL
  pass_t                load_geometry;
  // verilator lint_on UNUSEDSIGNAL
  logic [LINE_LANES-1:0] load_d;
  logic [LINE_LANES-1:0] load;
  logic                 above_odd;
  logic                 centre_odd;
  logic [VIN_W-1:0]     load_data [LINE_LANES];

  // Loads and bank choices are decided a cycle before the data arrives
  assign load_geometry = pass_geometry(token_q[LOAD_LAG - 1].pass, parity_q);

  always_comb begin
    load_d = '0;
    if (token_valid_q[LOAD_LAG - 1]) begin
      case (token_q[LOAD_LAG - 1].slot)
        3'd0: begin
          load_d[A_ABOVE] = 1'b1;
          load_d[A_BELOW] = 1'b1;
        end
        3'd1: begin
          load_d[A_PREV] = 1'b1;
          load_d[A_NEXT] = 1'b1;
        end
        3'd2: begin
          load_d[B_ABOVE] = 1'b1;
          load_d[B_BELOW] = 1'b1;
        end
        3'd3: begin
          load_d[B_PREV] = 1'b1;
          load_d[B_NEXT] = 1'b1;
        end
        3'd4: begin
          load_d[C_LINE] = 1'b1;
          load_d[D_LINE] = 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      load <= '0;
    end else begin
      load <= load_d;
    end
    above_odd  <= load_geometry.a_above[0];
    centre_odd <= load_geometry.c_line[0];
  end

  // Core B's lines lie three lines below core A's, so their banks swap
  always_comb begin
    load_data[A_ABOVE] = window_data[above_odd];
    load_data[A_BELOW] = window_data[!above_odd];
    load_data[A_PREV]  = window_data[0];
    load_data[A_NEXT]  = window_data[1];
    load_data[B_ABOVE] = window_data[!above_odd];
    load_data[B_BELOW] = window_data[above_odd];
    load_data[B_PREV]  = window_data[0];
    load_data[B_NEXT]  = window_data[1];
    load_data[C_LINE]  = window_data[centre_odd];
    load_data[D_LINE]  = window_data[!centre_odd];
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < LINE_LANES; lane++) begin
      if (load[lane]) begin
        lane_q[lane] <= load_data[lane];
      end else begin
        lane_q[lane] <= {{PIXEL_BITS{1'b0}}, lane_q[lane][VIN_W-1:PIXEL_BITS]};
      end
    end
    for (int lane = 0; lane < LINE_LANES; lane++) begin
      if (lane == A_ABOVE || lane == A_BELOW || lane == B_ABOVE || lane == B_BELOW) begin
        tap_luma_q[lane][0] <= lane_q[lane][PIXEL_W-1:0];
        tap_luma_q[lane][1] <= tap_luma_q[lane][0];
        tap_chroma_q[lane]  <= lane_q[lane][PIXEL_BITS-1:PIXEL_W];
      end
    end
  end

  // ==========================================================================
  // Pixel cores
  // ==========================================================================

  localparam int CORES = 4;

  logic [PIXEL_W-1:0]  core_luma [2];
  logic [PIXEL_W-1:0]  core_chroma [2];
  logic [PIXEL_W-1:0]  core_weave [2];
  logic [PIXEL_W-1:0]  core_motion [2];
  logic                core_moving [2];
  logic [1:0]          core_direction [2];
  logic [7:0]          core_vertical [2];
  logic [7:0]          core_temporal [2];
  logic [7:0]          core_luma_code [2:CORES-1];
  logic [7:0]          core_chroma_code [2:CORES-1];


  // clamp8 of a difference shifted right by two
  function automatic logic [7:0] quarter_clamp(input logic [8:0] quarter);
    if (quarter[8] != quarter[7]) begin
      return quarter[8] ? 8'h80 : 8'h7F;
    end
    return quarter[7:0];
  endfunction

  function automatic logic [7:0] offset_code(input logic [PIXEL_W-1:0] value);
    return {~value[PIXEL_W-1], value[PIXEL_W-2:2]};
  endfunction

  // Cores A and B, interpolated rows
  for (genvar core = 0; core < 2; core++) begin : u_interpolated
    localparam lane_t ABOVE = (core == 0) ? A_ABOVE : B_ABOVE;
    localparam lane_t BELOW = (core == 0) ? A_BELOW : B_BELOW;
    localparam lane_t PREV  = (core == 0) ? A_PREV : B_PREV;
    localparam lane_t NEXT  = (core == 0) ? A_NEXT : B_NEXT;

    dei_video_pixel #(
      .ORIGINAL_ROWS (1'b0),
      .FEATURES      (1'b1)
    ) u_pixel (
      .clk            (gclk),
      .original       (1'b0),
      .threshold      (threshold_q),
      .current_luma   ('0),
      .current_chroma ('0),
      .prev_luma      (lane_q[PREV][PIXEL_W-1:0]),
      .prev_chroma    (lane_q[PREV][PIXEL_BITS-1:PIXEL_W]),
      .next_luma      (lane_q[NEXT][PIXEL_W-1:0]),
      .next_chroma    (lane_q[NEXT][PIXEL_BITS-1:PIXEL_W]),
      .above_luma     ({lane_q[ABOVE][PIXEL_W-1:0], tap_luma_q[ABOVE][0], tap_luma_q[ABOVE][1]}),
      .above_chroma   (tap_chroma_q[ABOVE]),
      .below_luma     ({lane_q[BELOW][PIXEL_W-1:0], tap_luma_q[BELOW][0], tap_luma_q[BELOW][1]}),
      .below_chroma   (tap_chroma_q[BELOW]),
      .luma           (core_luma[core]),
      .chroma         (core_chroma[core]),
      .weave_luma     (core_weave[core]),
      .motion         (core_motion[core]),
      .moving         (core_moving[core]),
      .direction      (core_direction[core])
    );

    // Channels 4 and 6 in step with the pixel stages: difference, clamp
    // and one more register
    // verilator lint_off UNUSEDSIGNAL
    logic [PIXEL_W:0] vertical_q;
    logic [PIXEL_W:0] temporal_q;
    // verilator lint_on UNUSEDSIGNAL
    logic [7:0]       vertical_2q [2];
    logic [7:0]       temporal_2q [2];

    always_ff @(posedge gclk) begin
      vertical_q     <= {1'b0, tap_luma_q[ABOVE][0]} - {1'b0, tap_luma_q[BELOW][0]};
      temporal_q     <= {1'b0, lane_q[NEXT][PIXEL_W-1:0]} - {1'b0, lane_q[PREV][PIXEL_W-1:0]};
      vertical_2q[0] <= quarter_clamp(vertical_q[PIXEL_W:2]);
      temporal_2q[0] <= quarter_clamp(temporal_q[PIXEL_W:2]);
      vertical_2q[1] <= vertical_2q[0];
      temporal_2q[1] <= temporal_2q[0];
    end

    assign core_vertical[core] = vertical_2q[1];
    assign core_temporal[core] = temporal_2q[1];
  end

  // Cores C and D, original rows, whose channels need no arithmetic. One
  // register holds the luma and chroma codes.
  for (genvar core = 2; core < CORES; core++) begin : u_original
    localparam lane_t LINE = (core == 2) ? C_LINE : D_LINE;

    logic [7:0] luma_code_q;
    logic [7:0] chroma_code_q;

    always_ff @(posedge gclk) begin
      luma_code_q   <= offset_code(lane_q[LINE][PIXEL_W-1:0]);
      chroma_code_q <= offset_code(lane_q[LINE][PIXEL_BITS-1:PIXEL_W]);
    end

    assign core_luma_code[core]   = luma_code_q;
    assign core_chroma_code[core] = chroma_code_q;
  end

  // ==========================================================================
  // Activation words
  // ==========================================================================

  // Band and address of each core, decided a cycle before its word
  logic [BANDS-1:0] core_target [CORES];
  logic [7:0]       core_addr [CORES];
  logic [BANDS-1:0] core_target_q [CORES];
  logic [7:0]       core_addr_q [CORES];

  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      // verilator lint_off UNUSEDSIGNAL
      token_t      pack;
      pass_t       geometry;
      // verilator lint_on UNUSEDSIGNAL
      logic        pack_valid;
      logic [5:0]  column;
      logic [2:0]  band;

      case (core)
        0: begin
          pack       = token_q[PACK_LAG_A - 1];
          pack_valid = token_valid_q[PACK_LAG_A - 1];
        end
        1: begin
          pack       = token_q[PACK_LAG_B - 1];
          pack_valid = token_valid_q[PACK_LAG_B - 1];
        end
        default: begin
          pack       = token_q[PACK_LAG_CD - 1];
          pack_valid = token_valid_q[PACK_LAG_CD - 1];
        end
      endcase
      geometry = pass_geometry(pack.pass, parity_q);
      column   = 6'(pack.word * VIN_PIXELS + pack.slot);

      // Cores A and C serve the first two bands of the four, B and D the last
      // two, and swap picks which band of each pair.
      case (core)
        0:       band = {geometry.upper, 1'b0, geometry.swap};
        1:       band = {geometry.upper, 1'b1, geometry.swap};
        2:       band = {geometry.upper, 1'b0, !geometry.swap};
        default: band = {geometry.upper, 1'b1, !geometry.swap};
      endcase

      core_target[core] = '0;
      if (pack_valid && column >= 6'd2 && column <= 6'(LAST_COLUMN)) begin
        core_target[core][band] = 1'b1;
      end
      core_addr[core] = 8'(32'(geometry.row_step) * FULL_COLS + 32'(column) - 2);
    end
  end

  always_ff @(posedge gclk) begin
    for (int core = 0; core < CORES; core++) begin
      if (!core_rst_n) begin
        core_target_q[core] <= '0;
      end else begin
        core_target_q[core] <= core_target[core];
      end
      core_addr_q[core] <= core_addr[core];
    end
  end

  logic [ACT_W-1:0] core_word [CORES];

  always_comb begin
    for (int core = 0; core < 2; core++) begin
      logic [7:0] direction_code;
      if (!core_moving[core]) begin
        direction_code = 8'd0;
      end else if (core_direction[core] == 2'b11) begin
        direction_code = 8'hE0;
      end else if (core_direction[core] == 2'b01) begin
        direction_code = 8'h20;
      end else begin
        direction_code = 8'd0;
      end
      core_word[core] = {direction_code,
                         core_temporal[core],
                         offset_code(core_chroma[core]),
                         core_vertical[core],
                         8'hC0,
                         (core_motion[core][PIXEL_W-1:8] != '0) ? 8'd127 : {1'b0, core_motion[core][7:1]},
                         offset_code(core_weave[core]),
                         offset_code(core_luma[core])};
    end
    for (int core = 2; core < CORES; core++) begin
      core_word[core] = {8'd0, 8'd0, core_chroma_code[core], 8'd0, 8'd64, 8'd0,
                         core_luma_code[core], core_luma_code[core]};
    end
  end

  // Band write registers. A core switches bands only between passes, and two
  // cores never aim at one band in one cycle.
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      for (int band = 0; band < BANDS; band++) begin
        f0_we[band] <= 1'b0;
      end
    end else begin
      for (int band = 0; band < BANDS; band++) begin
        f0_we[band] <= 1'b0;
        for (int core = 0; core < CORES; core++) begin
          if (core_target_q[core][band]) begin
            f0_we[band] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int band = 0; band < BANDS; band++) begin
      for (int core = 0; core < CORES; core++) begin
        if (core_target_q[core][band]) begin
          f0_addr[band] <= core_addr_q[core];
          f0_data[band] <= core_word[core];
        end
      end
    end
  end

  for (genvar band = 0; band < BANDS; band++) begin : u_band_check
    logic [2:0] writers;
    always_comb begin
      writers = '0;
      for (int core = 0; core < CORES; core++) begin
        writers += 3'(core_target_q[core][band]);
      end
    end
    always_ff @(posedge gclk) begin
      if (core_rst_n && reset_seen) begin
        a_one_writer: assert (writers <= 3'd1);
      end
    end
  end

  // ==========================================================================
  // Done
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      f0_done <= 1'b0;
    end else begin
      f0_done <= token_valid_q[DONE_LAG] && token_q[DONE_LAG].last;
    end
  end

endmodule
