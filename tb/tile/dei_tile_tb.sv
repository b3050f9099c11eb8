// ============================================================================
// dei_tile_tb.sv
// Self-checking testbench of the array tile
// ============================================================================

module dei_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dei_pkg::*;

  localparam int CYCLES     = 4000;
  localparam int MAX_LENGTH = SLOTS;
  localparam int MAX_ERRORS = 10;

  typedef int                         slot_list_t [MAX_LENGTH];
  typedef logic [ACT_W-1:0]           act_list_t  [MAX_LENGTH];
  typedef logic [COLUMNS*SCALE_W-1:0] scale_word_t;

  // ==========================================================================
  // Tile
  // ==========================================================================

  logic                        clk = 1'b0;
  logic                        rst_n;
  logic                        wt_load;
  logic [SLOT_W-1:0]           wt_slot;
  logic [WEIGHT_W-1:0]         wt_data;
  logic [SLOT_W-1:0]           ctl_slot;
  logic                        ctl_first;
  logic                        ctl_last;
  logic [ACT_W-1:0]            act_data;
  logic [COLUMNS*SCALE_W-1:0]  q_scale;
  logic [SHIFT_W-1:0]          q_shift;
  logic                        q_relu;
  logic [COLUMNS-1:0]          q_sat4;
  logic                        res_valid;
  logic [RESULT_W-1:0]         res_data;
  logic [TILE_CHAINS-1:0]      scan_out;

  dei_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .wt_load   (wt_load),
    .wt_slot   (wt_slot),
    .wt_data   (wt_data),
    .ctl_slot  (ctl_slot),
    .ctl_first (ctl_first),
    .ctl_last  (ctl_last),
    .act_data  (act_data),
    .q_scale   (q_scale),
    .q_shift   (q_shift),
    .q_relu    (q_relu),
    .q_sat4    (q_sat4),
    .res_valid (res_valid),
    .res_data  (res_data),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  real period_ns = 0.74;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.74;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The program is a fixed count of cycles, so only a stopped clock can
  // hold the bench
  initial begin
    #(period_ns * real'(CYCLES + 100));
    $display("BENCH FAIL: watchdog, no verdict after %0d cycles", CYCLES + 100);
    $fatal(1);
  end

  // ==========================================================================
  // Stimulus and expected results, one entry a cycle
  // ==========================================================================

  logic                        rst_table       [CYCLES];
  logic                        load_table      [CYCLES];
  logic [SLOT_W-1:0]           load_slot_table [CYCLES];
  logic [WEIGHT_W-1:0]         load_data_table [CYCLES];
  logic [SLOT_W-1:0]           slot_table      [CYCLES];
  logic                        first_table     [CYCLES];
  logic                        last_table      [CYCLES];
  logic [ACT_W-1:0]            act_table       [CYCLES];
  logic [COLUMNS*SCALE_W-1:0]  scale_table     [CYCLES];
  logic [SHIFT_W-1:0]          shift_table     [CYCLES];
  logic                        relu_table      [CYCLES];
  logic [COLUMNS-1:0]          sat4_table      [CYCLES];
  logic                        valid_table     [CYCLES];
  logic [RESULT_W-1:0]         result_table    [CYCLES];
  logic                        capture_table   [CYCLES];
  logic [ACC_W-1:0]            sum_table       [CYCLES][COLUMNS];
  logic                        known_table     [CYCLES];
  logic [RESULT_W-1:0]         output_table    [CYCLES];

  logic [WEIGHT_W-1:0]         slot_model      [SLOTS];

  int                          cursor;
  longint unsigned             rng_state;

  // ==========================================================================
  // Coverage of the requantizer cases
  // ==========================================================================

  int length_count [MAX_LENGTH + 1];
  int shift_zero_count;
  int shift_max_count;
  int half_negative_count;
  int half_positive_count;
  int relu_count;
  int sat8_high_count;
  int sat8_low_count;
  int sat4_high_count;
  int sat4_low_count;
  int exact_count;
  int dropped_count;
  int checked_count;
  int held_count;
  int error_count;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic int unsigned draw();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic logic [WEIGHT_W-1:0] random_word();
    logic [WEIGHT_W-1:0] word;
    for (int k = 0; k < WEIGHT_W / 32; k++) begin
      word[32*k +: 32] = draw();
    end
    return word;
  endfunction

  // Lanes drawn from the extremes now and then
  function automatic logic [ACT_W-1:0] random_activation();
    logic [ACT_W-1:0] word;
    bit               extreme;
    extreme = (pick(0, 7) == 0);
    for (int i = 0; i < LANES; i++) begin
      case (extreme ? pick(0, 3) : 4)
        0:       word[8*i +: 8] = 8'h80;
        1:       word[8*i +: 8] = 8'h7F;
        2:       word[8*i +: 8] = 8'h00;
        3:       word[8*i +: 8] = 8'hFF;
        default: word[8*i +: 8] = 8'(draw());
      endcase
    end
    return word;
  endfunction

  // ==========================================================================
  // Reference
  // ==========================================================================

  function automatic logic [7:0] weight_of(int slot, int lane, int column);
    return slot_model[slot][8*(8*column + lane) +: 8];
  endfunction

  function automatic int column_sum(int slot, logic [ACT_W-1:0] act, int column);
    int total;
    total = 0;
    for (int i = 0; i < LANES; i++) begin
      total += int'($signed(act[8*i +: 8])) * int'($signed(weight_of(slot, i, column)));
    end
    return total;
  endfunction

  // Requantization as the specification writes it
  function automatic longint requantize(int sum, int unsigned scale, int shift, bit relu, bit sat4);
    longint v;
    v = longint'(sum) * longint'(scale);
    if (shift > 0) begin
      v = (v + (64'sd1 <<< (shift - 1))) >>> shift;
    end
    if (relu && v < 0) begin
      v = 0;
    end
    if (sat4) begin
      v = (v < 0) ? 0 : (v > 15) ? 15 : v;
    end else begin
      v = (v < -128) ? -128 : (v > 127) ? 127 : v;
    end
    return v;
  endfunction

  function automatic void note_case(int sum, int unsigned scale, int shift, bit relu, bit sat4);
    longint product;
    longint rounded;
    longint remainder;
    product = longint'(sum) * longint'(scale);
    rounded = product;
    if (shift > 0) begin
      remainder = product & ((64'sd1 <<< shift) - 1);
      if (remainder == (64'sd1 <<< (shift - 1))) begin
        if (product < 0) begin
          half_negative_count++;
        end else begin
          half_positive_count++;
        end
      end
      rounded = (product + (64'sd1 <<< (shift - 1))) >>> shift;
    end
    if (shift == 0) begin
      shift_zero_count++;
    end
    if (shift == 31) begin
      shift_max_count++;
    end
    if (relu && rounded < 0) begin
      relu_count++;
      rounded = 0;
    end
    if (sat4) begin
      if (rounded > 15) begin
        sat4_high_count++;
      end else if (rounded < 0) begin
        sat4_low_count++;
      end else begin
        exact_count++;
      end
    end else begin
      if (rounded > 127) begin
        sat8_high_count++;
      end else if (rounded < -128) begin
        sat8_low_count++;
      end else begin
        exact_count++;
      end
    end
  endfunction

  // ==========================================================================
  // Stimulus builders
  // ==========================================================================

  function automatic void load_slot(int slot, logic [WEIGHT_W-1:0] word);
    load_table[cursor]      = 1'b1;
    load_slot_table[cursor] = SLOT_W'(slot);
    load_data_table[cursor] = word;
    slot_model[slot]        = word;
  endfunction

  function automatic void idle(int cycles);
    cursor += cycles;
  endfunction

  // One accumulation from the cursor on, with its result expected exactly
  // TILE_DEPTH cycles after its last activation
  function automatic void accumulate(int length, slot_list_t slots, act_list_t acts,
                                     scale_word_t scales, int shift, bit relu,
                                     logic [COLUMNS-1:0] sat4);
    int                  last;
    int                  sums [COLUMNS];
    int unsigned         scale;
    logic [RESULT_W-1:0] expected;

    last = cursor + length - 1 + CTL_LEAD;
    for (int j = 0; j < COLUMNS; j++) begin
      sums[j] = 0;
    end
    for (int k = 0; k < length; k++) begin
      slot_table[cursor + k]           = SLOT_W'(slots[k]);
      first_table[cursor + k]          = (k == 0);
      last_table[cursor + k]           = (k == length - 1);
      act_table[cursor + k + CTL_LEAD] = acts[k];
      for (int j = 0; j < COLUMNS; j++) begin
        sums[j] += column_sum(slots[k], acts[k], j);
      end
    end

    capture_table[last + QUANT_LAG] = 1'b1;
    for (int j = 0; j < COLUMNS; j++) begin
      sum_table[last + QUANT_LAG][j] = ACC_W'(sums[j]);
    end
    scale_table[last + QUANT_LAG] = scales;
    shift_table[last + QUANT_LAG] = SHIFT_W'(shift);
    relu_table[last + QUANT_LAG]  = relu;
    sat4_table[last + QUANT_LAG]  = sat4;

    for (int j = 0; j < COLUMNS; j++) begin
      scale              = 32'(scales[SCALE_W*j +: SCALE_W]);
      expected[8*j +: 8] = 8'(requantize(sums[j], scale, shift, relu, sat4[j]));
      note_case(sums[j], scale, shift, relu, sat4[j]);
    end
    valid_table[last + TILE_DEPTH]  = 1'b1;
    result_table[last + TILE_DEPTH] = expected;

    length_count[length]++;
    cursor += length;
  endfunction

  function automatic int bit_length(longint value);
    longint magnitude;
    int     bits;
    magnitude = (value < 0) ? -value : value;
    bits = 0;
    while (magnitude != 0) begin
      magnitude >>= 1;
      bits++;
    end
    return bits;
  endfunction

  // Random slots, activations and settings, the shift mostly chosen so that
  // column 0 lands near the 8-bit range
  function automatic void random_accumulation(int slot_count);
    int                 length;
    int                 base;
    int                 shift;
    int                 sum0;
    slot_list_t         slots;
    act_list_t          acts;
    scale_word_t        scales;
    logic [COLUMNS-1:0] sat4;

    case (pick(0, 3))
      0:       length = 1;
      1:       length = 2;
      2:       length = 9;
      default: length = 18;
    endcase

    base = pick(0, slot_count - 1);
    for (int k = 0; k < MAX_LENGTH; k++) begin
      slots[k] = (pick(0, 1) == 0) ? (base + k) % slot_count : pick(0, slot_count - 1);
      acts[k]  = random_activation();
    end

    for (int j = 0; j < COLUMNS; j++) begin
      case (pick(0, 7))
        0:       scales[SCALE_W*j +: SCALE_W] = '0;
        1:       scales[SCALE_W*j +: SCALE_W] = '1;
        2:       scales[SCALE_W*j +: SCALE_W] = SCALE_W'(pick(1, 16));
        default: scales[SCALE_W*j +: SCALE_W] = SCALE_W'(draw());
      endcase
      sat4[j] = (pick(0, 3) == 0);
    end

    sum0 = 0;
    for (int k = 0; k < length; k++) begin
      sum0 += column_sum(slots[k], acts[k], 0);
    end
    if (pick(0, 3) == 0) begin
      shift = pick(0, 31);
    end else begin
      shift = bit_length(longint'(sum0) * longint'(scales[SCALE_W-1:0])) - 7 + pick(-2, 2);
      shift = (shift < 0) ? 0 : (shift > 31) ? 31 : shift;
    end

    accumulate(length, slots, acts, scales, shift, pick(0, 1) == 1, sat4);
    if (pick(0, 5) == 0) begin
      idle(pick(1, 3));
    end
  endfunction

  // The same slot and activation word throughout, every column scaled alike
  function automatic void directed(int length, int slot, logic [ACT_W-1:0] act,
                                   int unsigned scale, int shift, bit relu,
                                   logic [COLUMNS-1:0] sat4);
    slot_list_t  slots;
    act_list_t   acts;
    scale_word_t scales;
    for (int k = 0; k < MAX_LENGTH; k++) begin
      slots[k] = slot;
      acts[k]  = act;
    end
    for (int j = 0; j < COLUMNS; j++) begin
      scales[SCALE_W*j +: SCALE_W] = SCALE_W'(scale);
    end
    accumulate(length, slots, acts, scales, shift, relu, sat4);
  endfunction

  // Two lanes that add up to a sum in -256 to 254, for the slot whose
  // lanes 0 and 1 weigh 1
  function automatic logic [ACT_W-1:0] pair_for(int sum);
    int low;
    int high;
    low  = sum / 2;
    high = sum - low;
    if (high > 127) begin
      high = 127;
      low  = sum - 127;
    end
    return {{(ACT_W - 16){1'b0}}, 8'(high), 8'(low)};
  endfunction

  function automatic logic [ACT_W-1:0] splat(logic [7:0] value);
    return {LANES{value}};
  endfunction

  function automatic logic [WEIGHT_W-1:0] slot_word(logic [7:0] lane0, logic [7:0] lane1,
                                                    logic [7:0] others);
    logic [WEIGHT_W-1:0] word;
    for (int j = 0; j < COLUMNS; j++) begin
      for (int i = 0; i < LANES; i++) begin
        word[8*(8*j + i) +: 8] = (i == 0) ? lane0 : (i == 1) ? lane1 : others;
      end
    end
    return word;
  endfunction

  // ==========================================================================
  // Test program
  // ==========================================================================

  // The program is a list of steps, so that each builder above is called from
  // one place only. Verilator inlines every call, and with a call for each
  // test case the bench took a minute to compile.

  typedef enum {STEP_LOAD, STEP_IDLE, STEP_RANDOM, STEP_DIRECTED, STEP_RESET} step_kind_t;

  typedef struct {
    step_kind_t          kind;
    int                  count;
    int                  slot;
    logic [WEIGHT_W-1:0] word;
    logic [ACT_W-1:0]    act;
    int unsigned         scale;
    int                  shift;
    bit                  relu;
    logic [COLUMNS-1:0]  sat4;
  } step_t;

  localparam int MAX_STEPS = 512;
  localparam int PAIR_SLOT = 17;
  localparam int WIDE_SLOT = 16;
  localparam int PEAK_SLOT = 15;

  step_t plan [MAX_STEPS];
  int    plan_size;

  function automatic void add_step(step_kind_t kind, int count, int slot,
                                   logic [WEIGHT_W-1:0] word);
    plan[plan_size]       = '{kind: kind, count: count, slot: slot, word: word,
                              act: '0, scale: 0, shift: 0, relu: 1'b0, sat4: '0};
    plan_size++;
  endfunction

  function automatic void add_directed(int length, int slot, logic [ACT_W-1:0] act,
                                       int unsigned scale, int shift, bit relu,
                                       logic [COLUMNS-1:0] sat4);
    plan[plan_size] = '{kind: STEP_DIRECTED, count: length, slot: slot, word: '0,
                        act: act, scale: scale, shift: shift, relu: relu, sat4: sat4};
    plan_size++;
  endfunction

  function automatic void write_plan();
    int                 boundary [10];
    int                 odd [6];
    logic [COLUMNS-1:0] sat4_mix;

    plan_size = 0;

    // Every slot loaded after reset
    for (int s = 0; s < SLOTS; s++) begin
      add_step(STEP_LOAD, 0, s, random_word());
      add_step(STEP_IDLE, 1, 0, '0);
    end
    add_step(STEP_IDLE, 1, 0, '0);

    // Random accumulations, back to back
    add_step(STEP_RANDOM, 120, SLOTS, '0);

    // The directed slots are loaded while the others are in use
    add_step(STEP_LOAD, 0, PAIR_SLOT, slot_word(8'd1, 8'd1, 8'd0));
    add_step(STEP_RANDOM, 1, PEAK_SLOT, '0);
    add_step(STEP_LOAD, 0, WIDE_SLOT, slot_word(8'd64, 8'd64, 8'd64));
    add_step(STEP_RANDOM, 1, PEAK_SLOT, '0);
    add_step(STEP_LOAD, 0, PEAK_SLOT, slot_word(8'h80, 8'h80, 8'h80));
    add_step(STEP_RANDOM, 10, PEAK_SLOT, '0);

    // Saturation edges of both modes, with and without ReLU
    boundary = '{127, 128, -128, -129, 15, 16, 0, -1, 254, -256};
    for (int b = 0; b < 10; b++) begin
      for (int mode = 0; mode < 4; mode++) begin
        sat4_mix = mode[0] ? '1 : '0;
        add_directed(1, PAIR_SLOT, pair_for(boundary[b]), 1, 0, mode[1], sat4_mix);
      end
    end

    // Exact halves at every shift that a 16-bit scale reaches, from odd sums
    // of both signs, and an even neighbour
    odd = '{3, -3, 1, -1, 253, -253};
    for (int n = 1; n <= 16; n++) begin
      for (int k = 0; k < 6; k++) begin
        add_directed(1, PAIR_SLOT, pair_for(odd[k]), 1 << (n - 1), n, k == 5, '0);
      end
      add_directed(2, PAIR_SLOT, pair_for(-2), 1 << (n - 1), n, 1'b0, '0);
    end

    // Halves at the largest shifts, sums of L x 2^15 with a scale of 2^15
    for (int length = 1; length <= 3; length++) begin
      for (int n = 30; n <= 31; n++) begin
        add_directed(length, WIDE_SLOT, splat(8'd64), 1 << 15, n, 1'b0, '0);
        add_directed(length, WIDE_SLOT, splat(-8'sd64), 1 << 15, n, 1'b0, '0);
      end
    end

    // Largest sums of either sign with the largest scale
    add_directed(18, PEAK_SLOT, splat(8'h80), 32'hFFFF, 31, 1'b0, '0);
    add_directed(18, PEAK_SLOT, splat(8'h7F), 32'hFFFF, 31, 1'b0, '0);
    add_directed(18, PEAK_SLOT, splat(8'h80), 32'hFFFF, 0, 1'b0, '0);
    add_directed(18, PEAK_SLOT, splat(8'h7F), 32'hFFFF, 0, 1'b1, '1);
    add_directed(9, PEAK_SLOT, splat(8'h7F), 32'hFFFF, 24, 1'b0, COLUMNS'('b0101));
    add_directed(9, PEAK_SLOT, splat(8'h80), 32'hFFFF, 26, 1'b1, COLUMNS'('b1010));
    add_step(STEP_IDLE, 3, 0, '0);

    // Every slot loaded anew while idle
    for (int s = 0; s < SLOTS; s++) begin
      add_step(STEP_LOAD, 0, s, random_word());
      add_step(STEP_IDLE, 1, 0, '0);
    end
    add_step(STEP_IDLE, 1, 0, '0);
    add_step(STEP_RANDOM, 30, SLOTS, '0);

    // Reset with results in flight, which are dropped
    add_step(STEP_RESET, 3, 0, '0);
    add_step(STEP_IDLE, 1, 0, '0);
    add_step(STEP_RANDOM, 40, SLOTS, '0);
  endfunction

  function automatic void build();
    logic [WEIGHT_W-1:0] filler;
    logic [ACC_W-1:0]    held [COLUMNS];
    bit                  known;
    bit                  kept;

    for (int c = 0; c < CYCLES; c++) begin
      filler             = random_word();
      rst_table[c]       = 1'b1;
      load_table[c]      = 1'b0;
      load_slot_table[c] = SLOT_W'(draw());
      load_data_table[c] = random_word();
      slot_table[c]      = SLOT_W'(draw());
      first_table[c]     = 1'b0;
      last_table[c]      = 1'b0;
      act_table[c]       = random_activation();
      scale_table[c]     = filler[COLUMNS*SCALE_W-1:0];
      shift_table[c]     = SHIFT_W'(draw());
      relu_table[c]      = 1'(draw());
      sat4_table[c]      = COLUMNS'(draw());
      valid_table[c]     = 1'b0;
      result_table[c]    = '0;
      capture_table[c]   = 1'b0;
      known_table[c]     = 1'b0;
      output_table[c]    = '0;
    end

    // Reset at the start
    for (int c = 0; c < 5; c++) begin
      rst_table[c] = 1'b0;
    end
    cursor = 6;

    write_plan();
    for (int p = 0; p < plan_size; p++) begin
      case (plan[p].kind)
        STEP_LOAD: begin
          load_slot(plan[p].slot, plan[p].word);
        end
        STEP_IDLE: begin
          idle(plan[p].count);
        end
        STEP_RANDOM: begin
          for (int n = 0; n < plan[p].count; n++) begin
            random_accumulation(plan[p].slot);
          end
        end
        STEP_DIRECTED: begin
          directed(plan[p].count, plan[p].slot, plan[p].act, plan[p].scale,
                   plan[p].shift, plan[p].relu, plan[p].sat4);
        end
        default: begin
          for (int c = cursor; c < cursor + plan[p].count; c++) begin
            rst_table[c] = 1'b0;
          end
          idle(plan[p].count);
        end
      endcase
    end

    if (cursor + TILE_DEPTH + CTL_LEAD + 2 >= CYCLES) begin
      $display("BENCH FAIL: the program needs more than %0d cycles", CYCLES);
      $fatal(1);
    end

    // A result whose pipeline meets a reset cycle is dropped
    for (int c = 0; c < CYCLES; c++) begin
      if (valid_table[c]) begin
        for (int r = c - TILE_DEPTH - CTL_LEAD; r < c; r++) begin
          if (r >= 0 && !rst_table[r] && valid_table[c]) begin
            valid_table[c] = 1'b0;
            dropped_count++;
          end
        end
      end
    end

    // Six edges after each edge, valid or not, the output register shows the
    // capture register requantized with the settings taken on that edge. A
    // capture is lost when the reset meets its control in the six cycles
    // before it.
    known = 1'b0;
    for (int e = 0; e + TILE_DEPTH - QUANT_LAG < CYCLES; e++) begin
      if (capture_table[e]) begin
        kept = 1'b1;
        for (int r = e - TILE_DEPTH + QUANT_LAG; r < e; r++) begin
          if (r >= 0 && !rst_table[r]) begin
            kept = 1'b0;
          end
        end
        if (kept) begin
          held  = sum_table[e];
          known = 1'b1;
        end
      end
      if (known) begin
        known_table[e + TILE_DEPTH - QUANT_LAG] = 1'b1;
        for (int j = 0; j < COLUMNS; j++) begin
          output_table[e + TILE_DEPTH - QUANT_LAG][8*j +: 8] =
            8'(requantize(int'($signed(held[j])), 32'(scale_table[e][SCALE_W*j +: SCALE_W]),
                          int'(shift_table[e]), relu_table[e], sat4_table[e][j]));
        end
      end
    end

    for (int c = 0; c < CYCLES; c++) begin
      if (valid_table[c] && !(known_table[c] && output_table[c] == result_table[c])) begin
        $display("BENCH FAIL: the output model disagrees with the result of cycle %0d", c);
        $fatal(1);
      end
    end
  endfunction

  // ==========================================================================
  // Run and check
  // ==========================================================================

  task automatic drive(int c);
    rst_n     = rst_table[c];
    wt_load   = load_table[c];
    wt_slot   = load_slot_table[c];
    wt_data   = load_data_table[c];
    ctl_slot  = slot_table[c];
    ctl_first = first_table[c];
    ctl_last  = last_table[c];
    act_data  = act_table[c];
    q_scale   = scale_table[c];
    q_shift   = shift_table[c];
    q_relu    = relu_table[c];
    q_sat4    = sat4_table[c];
  endtask

  task automatic check(int c);
    if (res_valid !== valid_table[c]) begin
      error_count++;
      if (error_count <= MAX_ERRORS) begin
        $display("cycle %0d: res_valid %b, expected %b", c, res_valid, valid_table[c]);
      end
    end else if (valid_table[c]) begin
      checked_count++;
    end
    if (known_table[c]) begin
      held_count += valid_table[c] ? 0 : 1;
      if (res_data !== output_table[c]) begin
        error_count++;
        if (error_count <= MAX_ERRORS) begin
          $display("cycle %0d: res_data %h, expected %h%s", c, res_data, output_table[c],
                   valid_table[c] ? "" : " while no result is valid");
        end
      end
    end
    if (scan_out !== '0) begin
      error_count++;
      if (error_count <= MAX_ERRORS) begin
        $display("cycle %0d: scan_out %b, expected zero", c, scan_out);
      end
    end
  endtask

  function automatic bit covered(string name, int count);
    if (count == 0) begin
      $display("not covered: %s", name);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int seed;
    bit complete;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    build();

    drive(0);
    for (int c = 1; c < CYCLES; c++) begin
      @(negedge clk);
      drive(c);
      check(c);
    end

    complete = 1'b1;
    complete &= covered("length 1", length_count[1]);
    complete &= covered("length 2", length_count[2]);
    complete &= covered("length 9", length_count[9]);
    complete &= covered("length 18", length_count[18]);
    complete &= covered("shift 0", shift_zero_count);
    complete &= covered("shift 31", shift_max_count);
    complete &= covered("exact half, negative", half_negative_count);
    complete &= covered("exact half, positive", half_positive_count);
    complete &= covered("ReLU", relu_count);
    complete &= covered("INT8 high", sat8_high_count);
    complete &= covered("INT8 low", sat8_low_count);
    complete &= covered("SAT4 high", sat4_high_count);
    complete &= covered("SAT4 low", sat4_low_count);
    complete &= covered("unsaturated", exact_count);
    complete &= covered("dropped by reset", dropped_count);

    $display("seed %0d: %0d results and %0d outputs between results checked, %0d dropped by reset, %0d errors",
             seed, checked_count, held_count, dropped_count, error_count);
    $display("halves %0d negative, %0d positive; saturated INT8 %0d high, %0d low; SAT4 %0d high, %0d low",
             half_negative_count, half_positive_count, sat8_high_count, sat8_low_count,
             sat4_high_count, sat4_low_count);
    if (error_count == 0 && complete && checked_count > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
