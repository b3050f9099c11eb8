// ============================================================================
// dei_tb_pkg.sv
// Case data, register map and helpers of the testbench
// ============================================================================

package dei_tb_pkg;

  import dei_pkg::*;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  localparam int MAX_WINDOWS  = 8;
  localparam int MAX_WRITES   = 4096;
  localparam int VIN_LINES    = MAX_WINDOWS * WIN_BEATS;
  localparam int VOUT_LINES   = MAX_WINDOWS * OUT_BEATS;
  localparam int VIN_LINE_W   = 160;
  localparam int VOUT_LINE_W  = 128;
  localparam int AXIL_LINE_W  = 48;

  logic [VIN_LINE_W-1:0]  vin_lines  [VIN_LINES];
  logic [VOUT_LINE_W-1:0] vout_lines [VOUT_LINES];
  logic [AXIL_LINE_W-1:0] axil_lines [MAX_WRITES];
  logic [31:0]            meta_lines [4];

  string      case_name      = "";
  int         case_windows   = 0;
  int         case_writes    = 0;
  logic [9:0] case_motion_th = '0;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS  = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0010;
  localparam logic [15:0] REG_TILE_COUNT  = 16'h0014;
  localparam logic [15:0] REG_DROP_COUNT  = 16'h0018;
  localparam logic [15:0] REG_MOTION_TH   = 16'h001C;
  localparam logic [15:0] REG_LAYER_CFG   = 16'h0100;
  localparam logic [15:0] REG_LAYER_SAT4  = 16'h0104;
  localparam logic [15:0] WEIGHT0_BASE    = 16'h1000;
  localparam logic [15:0] WEIGHT1_BASE    = 16'h2000;

  localparam logic [31:0] ID_VALUE           = 32'h4445_4931;
  localparam logic [31:0] MOTION_TH_RESET    = 32'd24;
  localparam logic [31:0] STATUS_BUSY        = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET  = 32'h2;
  localparam logic [31:0] IRQ_TILE_DONE      = 32'h1;
  localparam logic [31:0] IRQ_WINDOW_DROPPED = 32'h2;

  localparam logic [1:0]  RESP_OKAY          = 2'd0;
  localparam logic [1:0]  RESP_SLVERR        = 2'd2;

  function automatic logic [15:0] layer_cfg(int layer);
    /* verilator no_inline_task */
    return REG_LAYER_CFG + 16'(8 * layer);
  endfunction

  function automatic logic [15:0] layer_sat4(int layer);
    /* verilator no_inline_task */
    return REG_LAYER_SAT4 + 16'(8 * layer);
  endfunction

  function automatic bit is_weight(logic [15:0] addr);
    /* verilator no_inline_task */
    return addr[15:12] == 4'h1 || addr[15:12] == 4'h2;
  endfunction

  function automatic bit is_layer(logic [15:0] addr);
    /* verilator no_inline_task */
    return addr >= REG_LAYER_CFG && addr < REG_LAYER_CFG + 16'(8 * LAYERS);
  endfunction

  // Bits that a read returns of a read-write register
  function automatic logic [31:0] field_mask(logic [15:0] addr);
    /* verilator no_inline_task */
    if (is_layer(addr)) return addr[2] ? 32'h0000_FFFF : 32'hFFFF_011F;
    case (addr)
      REG_CTRL:       return 32'h0000_0001;
      REG_IRQ_ENABLE: return 32'h0000_0003;
      REG_MOTION_TH:  return 32'h0000_03FF;
      default:        return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic string reg_name(logic [15:0] addr);
    /* verilator no_inline_task */
    if (is_layer(addr))
      return $sformatf("%s(%0d)", addr[2] ? "LAYER_SAT4" : "LAYER_CFG", (addr - REG_LAYER_CFG) / 8);
    if (is_weight(addr))
      return $sformatf("WEIGHT%0d word %0d lane %0d", addr[13], addr[11:4], addr[3:2]);
    case (addr)
      REG_ID:         return "ID";
      REG_CTRL:       return "CTRL";
      REG_STATUS:     return "STATUS";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_TILE_COUNT: return "TILE_COUNT";
      REG_DROP_COUNT: return "DROP_COUNT";
      REG_MOTION_TH:  return "MOTION_TH";
      default:        return $sformatf("offset 0x%04h", addr);
    endcase
  endfunction

  function automatic string resp_name(logic [1:0] resp);
    /* verilator no_inline_task */
    case (resp)
      RESP_OKAY:   return "OKAY";
      RESP_SLVERR: return "SLVERR";
      default:     return $sformatf("%b", resp);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  // The verdict lives in a class because Verilator inlines package
  // functions at every call, and the bench fails from hundreds of places
  class dei_tb_verdict;
    static string run_name = "";
    static string run_step = "start";
    static bit    failed   = 1'b0;

    static function void fail(string message);
      if (failed) return;
      failed = 1'b1;
      $display("ERROR run %s, step %s: %s", run_name, run_step, message);
      $display("BENCH FAIL");
      $fatal(1, "bench stopped on the first failure");
    endfunction
  endclass

  function automatic void fail(string message);
    dei_tb_verdict::fail(message);
  endfunction

  // --------------------------------------------------------------------------
  // Case loading
  // --------------------------------------------------------------------------

  function automatic logic [VIN_LINE_W-1:0] vin_line(int window, int beat);
    return vin_lines[window * WIN_BEATS + beat];
  endfunction

  function automatic logic [VOUT_LINE_W-1:0] vout_line(int window, int beat);
    return vout_lines[window * OUT_BEATS + beat];
  endfunction

  function automatic logic [15:0] axil_addr(int line);
    return axil_lines[line][47:32];
  endfunction

  function automatic logic [31:0] axil_data(int line);
    return axil_lines[line][31:0];
  endfunction

  function automatic logic [11:0] tile_number(int window);
    return vin_line(window, 0)[133:122];
  endfunction

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic void load_case(string root, string name);
    string dir;
    dir = {root, "/", name};
    case_name = name;

    // Lines that the files do not reach keep all ones, which no case line holds
    foreach (meta_lines[i]) meta_lines[i] = '1;
    foreach (vin_lines[i])  vin_lines[i]  = '1;
    foreach (vout_lines[i]) vout_lines[i] = '1;
    foreach (axil_lines[i]) axil_lines[i] = '1;

    if (!readable({dir, "/meta.hex"}) || !readable({dir, "/axil.hex"}) ||
        !readable({dir, "/vin.hex"})  || !readable({dir, "/vout.hex"}))
      fail($sformatf("case %s: a file of %s is missing", name, dir));
    $readmemh({dir, "/meta.hex"}, meta_lines);
    $readmemh({dir, "/axil.hex"}, axil_lines);
    $readmemh({dir, "/vin.hex"},  vin_lines);
    $readmemh({dir, "/vout.hex"}, vout_lines);

    // Counts against the case limits
    if (meta_lines[0] < 1 || meta_lines[0] > MAX_WINDOWS)
      fail($sformatf("case %s: %0d windows in meta.hex, 1 to %0d taken", name, meta_lines[0], MAX_WINDOWS));
    if (meta_lines[1] < 1 || meta_lines[1] > MAX_WRITES)
      fail($sformatf("case %s: %0d writes in meta.hex, 1 to %0d taken", name, meta_lines[1], MAX_WRITES));
    if (meta_lines[2] != meta_lines[0] * OUT_BEATS)
      fail($sformatf("case %s: %0d output beats for %0d windows", name, meta_lines[2], meta_lines[0]));
    if (meta_lines[3] > 32'h3FF)
      fail($sformatf("case %s: MOTION_TH 0x%0h out of range", name, meta_lines[3]));
    case_windows   = int'(meta_lines[0]);
    case_writes    = int'(meta_lines[1]);
    case_motion_th = meta_lines[3][9:0];

    // Line counts: every line read, none beyond the count
    for (int i = 0; i < case_windows * WIN_BEATS; i++)
      if (vin_lines[i][VIN_LINE_W-1:135] != '0)
        fail($sformatf("case %s: vin.hex line %0d missing or malformed", name, i));
    if (case_windows < MAX_WINDOWS && vin_lines[case_windows * WIN_BEATS] !== '1)
      fail($sformatf("case %s: vin.hex holds more than %0d windows", name, case_windows));
    for (int i = 0; i < case_windows * OUT_BEATS; i++)
      if (vout_lines[i][VOUT_LINE_W-1:94] != '0)
        fail($sformatf("case %s: vout.hex line %0d missing or malformed", name, i));
    if (case_windows < MAX_WINDOWS && vout_lines[case_windows * OUT_BEATS] !== '1)
      fail($sformatf("case %s: vout.hex holds more than %0d tiles", name, case_windows));
    for (int i = 0; i < case_writes; i++)
      if (axil_lines[i] === '1)
        fail($sformatf("case %s: axil.hex line %0d missing", name, i));
    if (case_writes < MAX_WRITES && axil_lines[case_writes] !== '1)
      fail($sformatf("case %s: axil.hex holds more than %0d writes", name, case_writes));

    // Framing flags of every window and tile
    for (int w = 0; w < case_windows; w++) begin
      for (int b = 0; b < WIN_BEATS; b++) begin
        if (vin_line(w, b)[120] != (b == 0) || vin_line(w, b)[134] != (b == WIN_BEATS - 1))
          fail($sformatf("case %s: window %0d beat %0d has wrong tuser[0] or tlast", name, w, b));
        if (b > 0 && vin_line(w, b)[133:120] != '0)
          fail($sformatf("case %s: window %0d beat %0d carries tuser", name, w, b));
      end
      for (int b = 0; b < OUT_BEATS; b++)
        if (vout_line(w, b)[80] != (b == 0) || vout_line(w, b)[93] != (b == OUT_BEATS - 1))
          fail($sformatf("case %s: tile %0d beat %0d has wrong tuser[0] or tlast", name, w, b));
    end
    $display("case %s: %0d windows, %0d writes, MOTION_TH %0d", name, case_windows, case_writes, case_motion_th);
  endfunction

  // Line of lane 0 of the nth complete weight word of the case, or -1
  function automatic int weight_word_line(int nth);
    int found;
    found = 0;
    for (int i = 0; i + 3 < case_writes; i++) begin
      if (is_weight(axil_addr(i)) && axil_addr(i)[3:0] == 4'h0 &&
          axil_addr(i + 1) == axil_addr(i) + 16'd4 &&
          axil_addr(i + 2) == axil_addr(i) + 16'd8 &&
          axil_addr(i + 3) == axil_addr(i) + 16'd12) begin
        if (found == nth) return i;
        found++;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  // A bench-own xorshift keeps a seed's draws equal in every simulator
  class dei_tb_random;
    int unsigned state;

    function new(int unsigned seed, int unsigned stream);
      state = seed * 32'h9E37_79B9 + stream * 32'h85EB_CA6B + 32'h2545_F491;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Video sink modes
  // --------------------------------------------------------------------------

  typedef enum int {
    READY_ON,           // always ready
    READY_OFF,          // never ready
    READY_RANDOM,       // ready in ready_percent of the cycles
    HOLD_AT_BEAT,       // not ready for beat hold_beat of a tile
    HOLD_LAST_PARITY,   // beat 191 taken only on edges of parity hold_parity
    HOLD_LAST_UNTIL     // beat 191 taken no earlier than release_edge, once set
  } ready_mode_e;

endpackage
