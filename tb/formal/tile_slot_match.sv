// ============================================================================
// tile_slot_match.sv
// Original and mutated tile side by side, with the port rules
// ============================================================================

// Both tiles take the same inputs. The checks that the formal top asserts
// come out as flags, so that the RTL can be read without its own
// assertions. The claim is that the outputs match. The proofs lead up to
// it in steps: the selected slot word of every read that counts matches,
// column sums that match for every read that counts give capture registers
// that match in every cycle, and those give matching outputs. The other
// flags carry each step through its induction. Flags are kept by column, so
// that each column can be proved on its own.
module tile_slot_match
  import dei_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       wt_load,
  input  logic [SLOT_W-1:0]          wt_slot,
  input  logic [WEIGHT_W-1:0]        wt_data,
  input  logic [SLOT_W-1:0]          ctl_slot,
  input  logic                       ctl_first,
  input  logic                       ctl_last,
  input  logic [ACT_W-1:0]           act_data,
  input  logic [COLUMNS*SCALE_W-1:0] q_scale,
  input  logic [SHIFT_W-1:0]         q_shift,
  input  logic                       q_relu,
  input  logic [COLUMNS-1:0]         q_sat4,

  output logic                       ports_kept,
  output logic                       outputs_match,
  output logic [COLUMNS-1:0]         captures_match,
  output logic [COLUMNS-1:0]         words_match,
  output logic [COLUMNS-1:0]         sums_match,
  output logic [COLUMNS-1:0]         totals_match,
  output logic [COLUMNS-1:0]         slots_match,
  output logic [COLUMNS-1:0]         pair_written,
  output logic                       shared_match,
  output logic                       loads_written,
  output logic                       slot_tracks,
  output logic                       chain_tracks
);

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic                original_valid;
  logic [RESULT_W-1:0] original_data;
  logic                mutant_valid;
  logic [RESULT_W-1:0] mutant_data;

  dei_tile original (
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
    .res_valid (original_valid),
    .res_data  (original_data),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  dei_tile_mutant mutant (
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
    .res_valid (mutant_valid),
    .res_data  (mutant_data),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  // ==========================================================================
  // Port rules
  // ==========================================================================

  logic             steady;
  logic             loaded_reads;
  logic             framed_last;
  logic [SLOTS-1:0] loaded;

  dei_tile_contract u_contract (
    .clk          (clk),
    .rst_n        (rst_n),
    .wt_load      (wt_load),
    .wt_slot      (wt_slot),
    .wt_data      (wt_data),
    .ctl_slot     (ctl_slot),
    .ctl_first    (ctl_first),
    .ctl_last     (ctl_last),
    .steady       (steady),
    .loaded_reads (loaded_reads),
    .framed_last  (framed_last),
    .loaded       (loaded)
  );

  assign ports_kept = steady && loaded_reads && framed_last;

  // ==========================================================================
  // Claim
  // ==========================================================================

  assign outputs_match = original_valid == mutant_valid && original_data == mutant_data;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_capture
    assign captures_match[j] = original.g_column[j].u_accumulator.captured
                            == mutant.g_column[j].u_accumulator.captured;
  end

  // ==========================================================================
  // Reads of an accumulation
  // ==========================================================================

  // read_delay[k] and first_delay[k] hold, k edges after a read, whether it
  // lay in an accumulation with no reset since, and whether it was the
  // first. A reset within an accumulation ends it for the port rules, which
  // then need a new ctl_first before the next ctl_last.
  localparam int DEPTH = 7;

  logic                   begun;
  logic                   framed;
  logic [SLOTS-1:0]       written;
  logic [DEPTH-1:0]       read_delay;
  logic [DEPTH-1:0]       first_delay;
  logic [1:0][SLOT_W-1:0] slot_delay;
  logic [SLOTS-1:0]       slot_pick;

  assign framed = ctl_first || u_contract.frame_open;

  always_ff @(posedge clk) begin
    begun         <= 1'b1;
    read_delay    <= {read_delay[DEPTH-2:0] & {(DEPTH - 1){rst_n}}, framed && rst_n};
    first_delay   <= {first_delay[DEPTH-2:0], ctl_first};
    slot_delay[0] <= ctl_slot;
    slot_delay[1] <= slot_delay[0];
  end

  always_comb begin
    slot_pick = '0;
    if (slot_delay[1] < SLOT_W'(SLOTS)) begin
      slot_pick[slot_delay[1]] = 1'b1;
    end
  end

  // A read that counts selects the same slot word in both tiles two edges
  // later. Its column sum, three edges after that, and the accumulator on
  // the next edge match too.
  for (genvar j = 0; j < COLUMNS; j++) begin : g_read
    assign words_match[j]  = !read_delay[2]
                          || original.g_column[j].u_column.selected == mutant.g_column[j].u_column.selected;
    assign sums_match[j]   = !read_delay[5]
                          || original.g_column[j].u_column.column_sum == mutant.g_column[j].u_column.column_sum;
    assign totals_match[j] = !read_delay[6]
                          || original.g_column[j].u_accumulator.total == mutant.g_column[j].u_accumulator.total;
  end

  // The slot of a read that counts was loaded, and a cycle later written
  assign slot_tracks = original.u_control.slot_early == slot_delay[0]
                    && (!begun || original.u_control.slot_select == {(2 * COLUMNS){slot_pick}})
                    && (!read_delay[0] || (slot_delay[0] < SLOT_W'(SLOTS) && loaded[slot_delay[0]]))
                    && (!read_delay[1] || (slot_delay[1] < SLOT_W'(SLOTS) && written[slot_delay[1]]));

  // Each read after the first of an accumulation follows one that counts
  // too, and a pending requantization closes a read that counts
  logic [DEPTH-2:0] chain_broken;

  for (genvar k = 0; k < DEPTH - 1; k++) begin : g_chain
    assign chain_broken[k] = read_delay[k] && !first_delay[k] && !read_delay[k+1];
  end

  assign chain_tracks = chain_broken == '0
                     && (u_contract.frame_open == 1'b0 || read_delay[0])
                     && (!original.u_control.last_early || read_delay[0])
                     && (!original.u_control.last_delay[0] || read_delay[1])
                     && (!original.u_control.last_delay[1] || read_delay[2])
                     && (!original.u_control.last_delay[2] || read_delay[3])
                     && (!original.u_control.last_delay[3] || read_delay[4])
                     && (!original.u_control.acc_capture[0] || read_delay[5])
                     && original.u_control.first_early == first_delay[0]
                     && original.u_control.first_delay == first_delay[4:1]
                     && original.u_control.acc_first[0] == first_delay[5];

  // ==========================================================================
  // Slots
  // ==========================================================================

  // The slot registers of a slot that the original has written since the
  // reset hold the same word in both tiles
  logic [COLUMNS*SLOTS-1:0] slot_differs;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        written[s] <= 1'b0;
      end else if (original.weight_load && original.weight_slot == SLOT_W'(s)) begin
        written[s] <= 1'b1;
      end
    end
  end

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign slot_differs[SLOTS*j + s] = written[s]
          && original.g_column[j].u_column.g_slot[s].weight != mutant.g_column[j].u_column.g_slot[s].weight;
    end

    assign slots_match[j] = slot_differs[SLOTS*j +: SLOTS] == '0;
  end

  // A load that the port rules count reaches its slot on the next edge
  logic [SLOTS-1:0] load_lost;

  for (genvar s = 0; s < SLOTS; s++) begin : g_load
    assign load_lost[s] = loaded[s] && !written[s]
                       && !(original.weight_load && original.weight_slot == SLOT_W'(s));
  end

  assign loads_written = load_lost == '0;

  // Between loads the held slot and word are those of the last load, so the
  // mutant's extra write changes nothing
  logic [COLUMNS-1:0] pair_differs;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_pair
    logic [WEIGHT_W/COLUMNS-1:0] weights [SLOTS];
    logic [WEIGHT_W/COLUMNS-1:0] held;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign weights[s] = original.g_column[j].u_column.g_slot[s].weight;
    end

    assign held = weights[original.weight_slot];

    assign pair_differs[j] = !original.weight_load && original.weight_slot < SLOT_W'(SLOTS)
                          && written[original.weight_slot]
                          && held != original.weight_word[WEIGHT_W/COLUMNS*j +: WEIGHT_W/COLUMNS];
  end

  assign pair_written = ~pair_differs;

  // ==========================================================================
  // Registers that follow the same inputs
  // ==========================================================================

  assign shared_match = original.weight_load == mutant.weight_load
                     && original.weight_slot == mutant.weight_slot
                     && original.weight_word == mutant.weight_word
                     && original.activation == mutant.activation
                     && original.u_control.slot_early == mutant.u_control.slot_early
                     && original.u_control.first_early == mutant.u_control.first_early
                     && original.u_control.last_early == mutant.u_control.last_early
                     && original.u_control.slot_select == mutant.u_control.slot_select
                     && original.u_control.first_delay == mutant.u_control.first_delay
                     && original.u_control.last_delay == mutant.u_control.last_delay
                     && original.u_control.acc_first == mutant.u_control.acc_first
                     && original.u_control.acc_capture == mutant.u_control.acc_capture;

endmodule
