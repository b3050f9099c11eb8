// ============================================================================
// dei_engine_pkg.sv
// Schedule record and bank codes of the engine
// ============================================================================

package dei_engine_pkg;

  // One schedule step, broadcast to all feeders
  typedef struct packed {
    logic       valid;
    logic [2:0] layer;
    logic [1:0] row;
    logic [5:0] col;
    logic [1:0] pass;
    logic       grp;
    logic [1:0] hi;
    logic [1:0] lo;
    logic       first;
    logic       last;
  } step_t;

  // Bank sets, one-hot
  localparam int SET_A      = 0;
  localparam int SET_B      = 1;
  localparam int SET_S      = 2;

  // Read direction, one-hot, seen from the reading feeder
  localparam int DIR_DOWN   = 0;
  localparam int DIR_OWN    = 1;
  localparam int DIR_UP     = 2;

  // Lane select of a read word
  localparam logic [1:0] LANE_FULL = 2'd0;
  localparam logic [1:0] LANE_LOW  = 2'd1;
  localparam logic [1:0] LANE_HIGH = 2'd2;

  // Segments of a tile: the five layers, H1 in two passes
  localparam logic [2:0] SEG_E1     = 3'd0;
  localparam logic [2:0] SEG_DN     = 3'd1;
  localparam logic [2:0] SEG_H1_P0  = 3'd2;
  localparam logic [2:0] SEG_H1_P1  = 3'd3;
  localparam logic [2:0] SEG_D1     = 3'd4;
  localparam logic [2:0] SEG_HEAD   = 3'd5;

  // First HEAD word in set S
  localparam logic [7:0] HEAD_BASE  = 8'd96;

endpackage
