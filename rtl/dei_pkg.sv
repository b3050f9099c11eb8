// ============================================================================
// dei_pkg.sv
// Shared sizes and constants of the deinterlacer
// ============================================================================

package dei_pkg;

  // Array size
  localparam int COLUMNS      = 4;
  localparam int LANES        = 8;
  localparam int SLOTS        = 18;
  localparam int SLOT_W       = 5;
  localparam int BANDS        = 8;

  // Data widths
  localparam int ACT_W        = LANES * 8;
  localparam int WEIGHT_W     = LANES * 8 * COLUMNS;
  localparam int RESULT_W     = COLUMNS * 8;
  localparam int SCALE_W      = 16;
  localparam int SHIFT_W      = 5;
  localparam int ACC_W        = 32;

  // Scan chains
  localparam int TILE_CHAINS  = 2;
  localparam int TOP_CHAINS   = 3;
  localparam int SCAN_CHAINS  = BANDS * TILE_CHAINS + TOP_CHAINS;

  // Video
  localparam int PIXEL_W      = 10;
  localparam int VIN_PIXELS   = 6;
  localparam int VOUT_PIXELS  = 4;
  localparam int VIN_W        = VIN_PIXELS * 2 * PIXEL_W;
  localparam int VOUT_W       = VOUT_PIXELS * 2 * PIXEL_W;
  localparam int TILE_NUM_W   = 12;
  localparam int VIN_USER_W   = 2 + TILE_NUM_W;
  localparam int VOUT_USER_W  = 1 + TILE_NUM_W;
  localparam int WIN_COLS     = 60;
  localparam int WIN_ROWS     = 28;
  localparam int FIELD_LINES  = 14;
  localparam int WIN_BEATS    = 3 * FIELD_LINES * WIN_COLS / VIN_PIXELS;
  localparam int OUT_COLS     = 48;
  localparam int OUT_ROWS     = 16;
  localparam int OUT_BEATS    = OUT_COLS * OUT_ROWS / VOUT_PIXELS;

  // Network domains
  localparam int FULL_COLS    = 56;
  localparam int FULL_ROWS    = 24;
  localparam int HALF_COLS    = 28;
  localparam int HALF_ROWS    = 12;
  localparam int LAYERS       = 5;

  // Layer numbers
  localparam logic [2:0] LAYER_E1   = 3'd0;
  localparam logic [2:0] LAYER_DN   = 3'd1;
  localparam logic [2:0] LAYER_H1   = 3'd2;
  localparam logic [2:0] LAYER_D1   = 3'd3;
  localparam logic [2:0] LAYER_HEAD = 3'd4;

  // Tile pipeline, in cycles
  localparam int CTL_LEAD     = 2;
  localparam int TILE_DEPTH   = 10;
  localparam int QUANT_LAG    = 4;

  // AXI4-Lite
  localparam int AXIL_ADDR_W  = 16;
  localparam int AXIL_DATA_W  = 32;

endpackage
