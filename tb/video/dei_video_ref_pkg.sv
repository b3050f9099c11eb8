// ============================================================================
// dei_video_ref_pkg.sv
// Reference fallback, F0 and blend for the video benches
// ============================================================================

package dei_video_ref_pkg;

  localparam int FIELDS      = 3;
  localparam int LINES       = 14;
  localparam int COLS        = 60;
  localparam int BEATS       = 420;
  localparam int LINE_BEATS  = 10;

  // ==========================================================================
  // Window
  // ==========================================================================

  class video_window;
    int unsigned luma [FIELDS][LINES][COLS];
    int unsigned chroma [FIELDS][LINES][COLS];
    int unsigned parity;
    int unsigned tile;

    // Kinds: 0 random, 1 smooth and still, 2 diagonal edges with motion,
    // 3 extremes
    function void fill(int unsigned kind);
      int unsigned slope;
      int unsigned shift;
      slope = $urandom_range(0, 12);
      shift = $urandom_range(0, 3);
      for (int f = 0; f < FIELDS; f++) begin
        for (int l = 0; l < LINES; l++) begin
          for (int c = 0; c < COLS; c++) begin
            case (kind)
              0: begin
                luma[f][l][c]   = $urandom_range(0, 1023);
                chroma[f][l][c] = $urandom_range(0, 1023);
              end
              1: begin
                luma[f][l][c]   = clip(300 + slope * c + 7 * l + $urandom_range(0, 6));
                chroma[f][l][c] = clip(512 + 3 * c - 2 * l + $urandom_range(0, 4));
              end
              2: begin
                luma[f][l][c]   = ((c + (f == 1 ? 0 : int'(shift)) + l) % 9 < 4) ?
                                  900 - $urandom_range(0, 40) : 80 + $urandom_range(0, 40);
                chroma[f][l][c] = (f == 1) ? $urandom_range(0, 1023) : 512 + 40 * f;
              end
              default: begin
                luma[f][l][c]   = $urandom_range(0, 1) ? 1023 - $urandom_range(0, 3) : $urandom_range(0, 3);
                chroma[f][l][c] = $urandom_range(0, 1) ? 1023 : 0;
              end
            endcase
          end
        end
      end
    endfunction

    static function int unsigned clip(int value);
      return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
    endfunction

    // Beat b of the stream, without the flags
    function logic [119:0] beat(int b);
      int f;
      int l;
      int x;
      logic [119:0] data;
      f = b / 140;
      l = (b % 140) / LINE_BEATS;
      x = b % LINE_BEATS;
      for (int n = 0; n < 6; n++) begin
        data[20*n +: 10]      = luma[f][l][6*x + n];
        data[20*n + 10 +: 10] = chroma[f][l][6*x + n];
      end
      return data;
    endfunction

    // Field values at window row R, column C
    function int unsigned y_cur(int row, int col);
      assert ((row % 2) == parity) else $error("current field read at row %0d", row);
      return luma[1][(row - parity) / 2][col];
    endfunction

    function int unsigned c_cur(int row, int col);
      return chroma[1][(row - parity) / 2][col];
    endfunction

    function int unsigned y_field(int f, int row, int col);
      assert ((row % 2) != parity) else $error("other field read at row %0d", row);
      return luma[f][(row - 1 + parity) / 2][col];
    endfunction

    function int unsigned c_field(int f, int row, int col);
      return chroma[f][(row - 1 + parity) / 2][col];
    endfunction

    // ========================================================================
    // Fallback
    // ========================================================================

    function void fallback(int unsigned threshold, int row, int col,
                           output int unsigned fy, output int unsigned fc,
                           output int unsigned motion, output int direction);
      int unsigned edge_error [3];
      int unsigned yp;
      int unsigned yn;
      direction = 0;
      motion    = 0;
      if ((row % 2) == parity) begin
        fy = y_cur(row, col);
        fc = c_cur(row, col);
        return;
      end
      yp     = y_field(0, row, col);
      yn     = y_field(2, row, col);
      motion = (yp > yn) ? yp - yn : yn - yp;
      for (int d = -1; d <= 1; d++) begin
        int a;
        int b;
        a = y_cur(row - 1, col + d);
        b = y_cur(row + 1, col - d);
        edge_error[d + 1] = (a > b) ? a - b : b - a;
      end
      if (edge_error[1] <= edge_error[0] && edge_error[1] <= edge_error[2]) begin
        direction = 0;
      end else if (edge_error[0] <= edge_error[2]) begin
        direction = -1;
      end else begin
        direction = 1;
      end
      if (motion <= threshold) begin
        fy = (yp + yn + 1) >> 1;
        fc = (c_field(0, row, col) + c_field(2, row, col) + 1) >> 1;
      end else begin
        fy = (y_cur(row - 1, col + direction) + y_cur(row + 1, col - direction) + 1) >> 1;
        fc = (c_cur(row - 1, col) + c_cur(row + 1, col) + 1) >> 1;
      end
    endfunction

    // ========================================================================
    // Feature map F0 at full-resolution pixel (r, c)
    // ========================================================================

    static function logic [7:0] clamp8(int value);
      return (value < -128) ? 8'h80 : (value > 127) ? 8'h7F : 8'(value);
    endfunction

    function logic [63:0] f0_word(int unsigned threshold, int r, int c);
      int unsigned fy;
      int unsigned fc;
      int unsigned motion;
      int          direction;
      int          row;
      int          col;
      int          wy;
      logic [7:0]  channel [8];
      row = r + 2;
      col = c + 2;
      fallback(threshold, row, col, fy, fc, motion, direction);
      channel[0] = 8'(int'(fy >> 2) - 128);
      channel[5] = 8'(int'(fc >> 2) - 128);
      if ((row % 2) == parity) begin
        wy         = y_cur(row, col);
        channel[2] = 8'd0;
        channel[3] = 8'd64;
        channel[4] = 8'd0;
        channel[6] = 8'd0;
        channel[7] = 8'd0;
      end else begin
        wy         = (y_field(0, row, col) + y_field(2, row, col) + 1) >> 1;
        channel[2] = 8'((motion >> 1) > 127 ? 127 : (motion >> 1));
        channel[3] = 8'(-64);
        channel[4] = clamp8((int'(y_cur(row - 1, col)) - int'(y_cur(row + 1, col))) >>> 2);
        channel[6] = clamp8((int'(y_field(2, row, col)) - int'(y_field(0, row, col))) >>> 2);
        channel[7] = (motion > threshold) ? 8'(32 * direction) : 8'd0;
      end
      channel[1] = 8'((wy >> 2) - 128);
      return {channel[7], channel[6], channel[5], channel[4],
              channel[3], channel[2], channel[1], channel[0]};
    endfunction
  endclass

  // ==========================================================================
  // Blend
  // ==========================================================================

  function automatic int unsigned blend(int unsigned fy, int residual, int unsigned weight);
    int value;
    value = int'(fy) + ((4 * int'(weight) * residual + 8) >>> 4);
    return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
  endfunction

endpackage
