// ============================================================================
// dei_fallback.sv
// Fallback luma and chroma of four output pixels
// ============================================================================

module dei_fallback
  import dei_pkg::*;
(
  input  logic                              gclk,
  input  logic                              core_rst_n,

  // Tile copy from the output unit
  input  logic                              fb_start,
  input  logic                              fb_buf,
  input  logic                              fb_parity,
  input  logic [PIXEL_W-1:0]                fb_motion_th,

  // Request of row oy, columns 4q to 4q + 3
  input  logic                              req_valid,
  input  logic [3:0]                        req_row,
  input  logic [3:0]                        req_quad,
  output logic                              req_ready,

  // Results, ten cycles after the cycle that takes the request
  output logic [VOUT_PIXELS-1:0][PIXEL_W-1:0] luma,
  output logic [VOUT_PIXELS-1:0][PIXEL_W-1:0] chroma,

  // Window buffer read
  output logic [1:0]                        window_en,
  output logic                              window_sel,
  output logic [7:0]                        window_addr [2],
  input  logic [VIN_W-1:0]                  window_data [2]
);

  localparam int BEATS_PER_LINE = WIN_COLS / VIN_PIXELS;
  localparam int CURRENT_BASE   = FIELD_LINES * BEATS_PER_LINE;
  localparam int ROW_OFFSET     = (WIN_ROWS - OUT_ROWS) / 2;
  localparam int PIXEL_BITS     = 2 * PIXEL_W;
  localparam int ARRIVAL_LAG    = 5;
  localparam int SAMPLE_LAG     = 6;

  typedef enum logic [1:0] {
    LANE_ABOVE,
    LANE_BELOW,
    LANE_PREV,
    LANE_NEXT
  } lane_t;

  // ==========================================================================
  // Tile copy
  // ==========================================================================

  logic                parity_q;
  logic [PIXEL_W-1:0]  threshold_q;

  always_ff @(posedge gclk) begin
    if (fb_start) begin
      window_sel  <= fb_buf;
      parity_q    <= fb_parity;
      threshold_q <= fb_motion_th;
    end
  end

  // ==========================================================================
  // Request decode
  // ==========================================================================

  // Every line lane keeps the words a and a + 1 with a = floor((4q + 5) / 6),
  // which cover columns 4q + 5 to 4q + 10. A row starts with words 0 and 1,
  // and each later request brings at most one new word a line.
  logic        interpolated;
  logic [1:0]  fetches;
  logic [2:0]  operations;
  logic [3:0]  new_word;
  logic [1:0]  phase;
  logic [1:0]  step_q;

  // Line bases and banks of every output row and parity, as a table
  typedef struct packed {
    logic [7:0] field_base;
    logic [7:0] above_base;
    logic [7:0] below_base;
    logic [7:0] centre_base;
    logic       above_odd;
    logic       centre_odd;
  } row_t;

  function automatic row_t row_geometry(input int row, input int parity);
    row_t geometry;
    int   window_row;
    int   above_line;
    int   centre_line;
    window_row             = row + ROW_OFFSET;
    above_line             = (window_row - 1 - parity) / 2;
    centre_line            = (window_row - parity) / 2;
    geometry.field_base    = 8'(((window_row - 1 + parity) / 2) * BEATS_PER_LINE);
    geometry.above_base    = 8'(CURRENT_BASE + (above_line / 2) * BEATS_PER_LINE);
    geometry.below_base    = 8'(CURRENT_BASE + ((above_line + 1) / 2) * BEATS_PER_LINE);
    geometry.centre_base   = 8'(CURRENT_BASE + (centre_line / 2) * BEATS_PER_LINE);
    geometry.above_odd     = 1'(above_line % 2);
    geometry.centre_odd    = 1'(centre_line % 2);
    return geometry;
  endfunction

  typedef row_t [2*OUT_ROWS-1:0] row_table_t;

  function automatic row_table_t row_table();
    row_table_t table_rows;
    for (int parity = 0; parity < 2; parity++) begin
      for (int row = 0; row < OUT_ROWS; row++) begin
        table_rows[OUT_ROWS * parity + row] = row_geometry(row, parity);
      end
    end
    return table_rows;
  endfunction

  localparam row_table_t ROWS = row_table();

  row_t geometry;

  assign geometry = ROWS[{parity_q, req_row}];

  always_comb begin
    interpolated = req_row[0] != parity_q;

    case (req_quad)
      4'd0:                fetches = 2'd2;
      4'd3, 4'd6, 4'd9:    fetches = 2'd0;
      default:             fetches = 2'd1;
    endcase
    operations = interpolated ? 3'({fetches, 1'b0}) : 3'(fetches);

    case (req_quad)
      4'd1:    new_word = 4'd2;
      4'd2:    new_word = 4'd3;
      4'd4:    new_word = 4'd4;
      4'd5:    new_word = 4'd5;
      4'd7:    new_word = 4'd6;
      4'd8:    new_word = 4'd7;
      4'd10:   new_word = 4'd8;
      default: new_word = 4'd9;
    endcase

    case (req_quad)
      4'd0, 4'd3, 4'd6, 4'd9:  phase = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: phase = 2'd1;
      default:                 phase = 2'd2;
    endcase

    req_ready = req_valid && (operations == 3'd0 || 3'(step_q) == operations - 3'd1);
  end

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      step_q <= 2'd0;
    end else if (req_ready) begin
      step_q <= 2'd0;
    end else if (req_valid) begin
      step_q <= step_q + 2'd1;
    end
  end

  // ==========================================================================
  // Window reads
  // ==========================================================================

  // Interpolated rows read the previous and next lines on even steps and the
  // two current lines on odd steps. Original rows read their own line into
  // the upper lane. The line bases are found one cycle ahead of the word
  // offset.
  logic        issue;
  logic [3:0]  word;
  logic [1:0]  read_en;
  logic [7:0]  read_base [2];
  lane_t       read_lane [2];

  always_comb begin
    logic [1:0] fetch;

    issue = req_valid && operations != 3'd0;
    fetch = interpolated ? {1'b0, step_q[1]} : step_q;
    word  = (req_quad == 4'd0) ? 4'(fetch) : new_word;

    read_en      = 2'b00;
    read_base[0] = geometry.field_base;
    read_base[1] = geometry.field_base;
    read_lane[0] = LANE_PREV;
    read_lane[1] = LANE_NEXT;

    if (issue) begin
      if (interpolated && !step_q[0]) begin
        read_en = 2'b11;
      end else if (interpolated) begin
        read_en                          = 2'b11;
        read_base[geometry.above_odd]    = geometry.above_base;
        read_base[!geometry.above_odd]   = geometry.below_base;
        read_lane[geometry.above_odd]    = LANE_ABOVE;
        read_lane[!geometry.above_odd]   = LANE_BELOW;
      end else begin
        read_en[geometry.centre_odd]     = 1'b1;
        read_base[geometry.centre_odd]   = geometry.centre_base;
        read_lane[geometry.centre_odd]   = LANE_ABOVE;
      end
    end
  end

  logic [7:0]  read_base_q [2];
  logic [3:0]  read_word_q;
  logic [1:0]  arrival_en_q [1:ARRIVAL_LAG];
  lane_t       arrival_lane_q [1:ARRIVAL_LAG][2];

  assign window_en = arrival_en_q[2];

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      for (int lag = 1; lag <= ARRIVAL_LAG; lag++) begin
        arrival_en_q[lag] <= 2'b00;
      end
    end else begin
      arrival_en_q[1] <= read_en;
      for (int lag = 2; lag <= ARRIVAL_LAG; lag++) begin
        arrival_en_q[lag] <= arrival_en_q[lag - 1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    read_base_q       <= read_base;
    read_word_q       <= word;
    window_addr[0]    <= read_base_q[0] + 8'(read_word_q);
    window_addr[1]    <= read_base_q[1] + 8'(read_word_q);
    arrival_lane_q[1] <= read_lane;
    for (int lag = 2; lag <= ARRIVAL_LAG; lag++) begin
      arrival_lane_q[lag] <= arrival_lane_q[lag - 1];
    end
  end

  // ==========================================================================
  // Line lanes
  // ==========================================================================

  logic [VIN_W-1:0] lane_low_q [4];
  logic [VIN_W-1:0] lane_high_q [4];

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (arrival_en_q[ARRIVAL_LAG][bank] && arrival_lane_q[ARRIVAL_LAG][bank] == lane_t'(lane)) begin
          lane_low_q[lane]  <= lane_high_q[lane];
          lane_high_q[lane] <= window_data[bank];
        end
      end
    end
  end

  // ==========================================================================
  // Sample and pixel arithmetic
  // ==========================================================================

  logic [1:0] sample_phase_q [1:SAMPLE_LAG];
  logic       sample_interpolated_q [1:SAMPLE_LAG];

  always_ff @(posedge gclk) begin
    sample_phase_q[1]        <= phase;
    sample_interpolated_q[1] <= interpolated;
    for (int lag = 2; lag <= SAMPLE_LAG; lag++) begin
      sample_phase_q[lag]        <= sample_phase_q[lag - 1];
      sample_interpolated_q[lag] <= sample_interpolated_q[lag - 1];
    end
  end

  // Columns 4q + 5 to 4q + 10 start at pixel 5, 3 or 1 of word a. The sample
  // is registered, because the select fans out to every pixel input.
  logic [5:0][PIXEL_BITS-1:0] window [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      // verilator lint_off UNUSEDSIGNAL
      logic [2*VIN_W-1:0] pair;
      // verilator lint_on UNUSEDSIGNAL
      pair = {lane_high_q[lane], lane_low_q[lane]};
      case (sample_phase_q[SAMPLE_LAG])
        2'd0:    window[lane] = pair[5*PIXEL_BITS +: 6*PIXEL_BITS];
        2'd1:    window[lane] = pair[3*PIXEL_BITS +: 6*PIXEL_BITS];
        default: window[lane] = pair[1*PIXEL_BITS +: 6*PIXEL_BITS];
      endcase
    end
  end

  // Current lines: luma of all six columns, chroma of the middle four.
  // Previous and next lines: the middle four.
  logic [5:0][PIXEL_W-1:0]      above_luma_q;
  logic [5:0][PIXEL_W-1:0]      below_luma_q;
  logic [4:1][PIXEL_W-1:0]      above_chroma_q;
  logic [4:1][PIXEL_W-1:0]      below_chroma_q;
  logic [4:1][PIXEL_BITS-1:0]   prev_q;
  logic [4:1][PIXEL_BITS-1:0]   next_q;
  logic                         original_q;

  always_ff @(posedge gclk) begin
    for (int column = 0; column < 6; column++) begin
      above_luma_q[column] <= window[LANE_ABOVE][column][PIXEL_W-1:0];
      below_luma_q[column] <= window[LANE_BELOW][column][PIXEL_W-1:0];
    end
    for (int column = 1; column <= 4; column++) begin
      above_chroma_q[column] <= window[LANE_ABOVE][column][PIXEL_BITS-1:PIXEL_W];
      below_chroma_q[column] <= window[LANE_BELOW][column][PIXEL_BITS-1:PIXEL_W];
      prev_q[column]         <= window[LANE_PREV][column];
      next_q[column]         <= window[LANE_NEXT][column];
    end
    original_q <= !sample_interpolated_q[SAMPLE_LAG];
  end

  // Original rows hold their own line in the upper lane
  for (genvar pixel = 0; pixel < VOUT_PIXELS; pixel++) begin : u_pixel
    dei_video_pixel #(
      .ORIGINAL_ROWS (1'b1),
      .FEATURES      (1'b0)
    ) u_pixel (
      .clk            (gclk),
      .original       (original_q),
      .threshold      (threshold_q),
      .current_luma   (above_luma_q[pixel + 1]),
      .current_chroma (above_chroma_q[pixel + 1]),
      .prev_luma      (prev_q[pixel + 1][PIXEL_W-1:0]),
      .prev_chroma    (prev_q[pixel + 1][PIXEL_BITS-1:PIXEL_W]),
      .next_luma      (next_q[pixel + 1][PIXEL_W-1:0]),
      .next_chroma    (next_q[pixel + 1][PIXEL_BITS-1:PIXEL_W]),
      .above_luma     (above_luma_q[pixel +: 3]),
      .above_chroma   (above_chroma_q[pixel + 1]),
      .below_luma     (below_luma_q[pixel +: 3]),
      .below_chroma   (below_chroma_q[pixel + 1]),
      .luma           (luma[pixel]),
      .chroma         (chroma[pixel]),
      // verilator lint_off PINCONNECTEMPTY
      .weave_luma     (),
      .motion         (),
      .moving         (),
      .direction      ()
      // verilator lint_on PINCONNECTEMPTY
    );
  end

endmodule
