// ============================================================================
// dei_weight_path.sv
// Weight memories, slot broadcast and requantization settings
// ============================================================================

module dei_weight_path
  import dei_pkg::*;
(
  input  logic                        gclk,
  input  logic                        core_rst_n,

  // Weight writes, taken while no tile is in flight and out of reset
  input  logic                        idle,
  input  logic                        wt_wr_req,
  input  logic                        wt_wr_ram,
  input  logic [7:0]                  wt_wr_addr,
  input  logic [127:0]                wt_wr_data,
  output logic                        wt_wr_ack,

  // Slot load of one segment, then its scale word
  input  logic                        load_start,
  input  logic [7:0]                  load_base,
  input  logic [4:0]                  load_count,
  input  logic [7:0]                  load_scale,
  output logic                        load_done,

  // Requantization settings, pass of the schedule step
  input  logic [1:0]                  step_pass,
  input  logic [SHIFT_W-1:0]          q_shift,
  input  logic                        q_relu,
  input  logic [15:0]                 q_sat4,

  // Tiles
  output logic                        tile_wt_load [BANDS],
  output logic [SLOT_W-1:0]           tile_wt_slot [BANDS],
  output logic [WEIGHT_W-1:0]         tile_wt_data [BANDS],
  output logic [COLUMNS*SCALE_W-1:0]  tile_q_scale [BANDS],
  output logic [SHIFT_W-1:0]          tile_q_shift [BANDS],
  output logic                        tile_q_relu  [BANDS],
  output logic [COLUMNS-1:0]          tile_q_sat4  [BANDS]
);

  localparam int ROWS      = 2;
  localparam int PAIRS     = BANDS / 2;
  localparam int ROW_PAIRS = PAIRS / ROWS;
  localparam int Q_W       = COLUMNS * SCALE_W;

  // ==========================================================================
  // Memory port
  // ==========================================================================

  logic         load_active;
  logic [4:0]   load_index;
  logic [4:0]   count_held;
  logic [7:0]   base_held;
  logic [7:0]   scale_held;
  logic         scale_read;
  logic         take;
  logic [7:0]   ram_addr;
  logic [127:0] rdata0;
  logic [127:0] rdata1;

  assign scale_read = load_index == count_held;
  assign take       = core_rst_n && idle && wt_wr_req && !wt_wr_ack && !load_active;
  assign ram_addr   = take ? wt_wr_addr : (scale_read ? scale_held : base_held + 8'(load_index));

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      load_active <= 1'b0;
      load_index  <= '0;
      wt_wr_ack   <= 1'b0;
    end else begin
      wt_wr_ack <= take;
      if (load_start) begin
        load_active <= 1'b1;
        load_index  <= '0;
      end else if (load_active) begin
        load_index <= load_index + 5'd1;
        if (scale_read) begin
          load_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (load_start) begin
      base_held  <= load_base;
      count_held <= load_count;
      scale_held <= load_scale;
    end
  end

  dei_sram_256x128 u_ram0 (
    .clk   (gclk),
    .ce    (load_active || (take && !wt_wr_ram)),
    .we    (take && !wt_wr_ram),
    .addr  (ram_addr),
    .wdata (wt_wr_data),
    .rdata (rdata0)
  );

  dei_sram_256x128 u_ram1 (
    .clk   (gclk),
    .ce    (load_active || (take && wt_wr_ram)),
    .we    (take && wt_wr_ram),
    .addr  (ram_addr),
    .wdata (wt_wr_data),
    .rdata (rdata1)
  );

  // ==========================================================================
  // Read tags, aligned with the read data
  // ==========================================================================

  logic [2:0]        tag_valid;
  logic [2:0]        tag_scale;
  logic [SLOT_W-1:0] tag_slot [3];
  logic              slot_word;

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      tag_valid <= '0;
      load_done <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[1:0], load_active};
      load_done <= tag_valid[2] && tag_scale[2];
    end
  end

  always_ff @(posedge gclk) begin
    tag_scale   <= {tag_scale[1:0], scale_read};
    tag_slot[0] <= load_index;
    tag_slot[1] <= tag_slot[0];
    tag_slot[2] <= tag_slot[1];
  end

  assign slot_word = tag_valid[2] && !tag_scale[2];

  // ==========================================================================
  // Slot broadcast, two stages
  // ==========================================================================

  // The first stage has a copy for each tile row and the second one for each
  // pair of neighbouring tiles, so that each copy lies halfway along its
  // stretch of the route.
  logic                st1_load [ROWS];
  logic [SLOT_W-1:0]   st1_slot [ROWS];
  logic [WEIGHT_W-1:0] st1_data [ROWS];
  logic                st2_load [PAIRS];
  logic [SLOT_W-1:0]   st2_slot [PAIRS];
  logic [WEIGHT_W-1:0] st2_data [PAIRS];

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        st1_load[r] <= 1'b0;
      end
      for (int p = 0; p < PAIRS; p++) begin
        st2_load[p] <= 1'b0;
      end
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        st1_load[r] <= slot_word;
      end
      for (int p = 0; p < PAIRS; p++) begin
        st2_load[p] <= st1_load[p / ROW_PAIRS];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (slot_word) begin
        st1_slot[r] <= tag_slot[2];
        st1_data[r] <= {rdata1, rdata0};
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (st1_load[p / ROW_PAIRS]) begin
        st2_slot[p] <= st1_slot[p / ROW_PAIRS];
        st2_data[p] <= st1_data[p / ROW_PAIRS];
      end
    end
  end

  // ==========================================================================
  // Requantization settings, two stages
  // ==========================================================================

  // The scale of a result is chosen in cycle 5 after its last read, by the
  // pass of the step that made that read, eight cycles before. The stages
  // are copied as the slot broadcast's are.
  logic [255:0]       scale_word;
  logic [1:0]         pass_delay [8];
  logic [1:0]         q_pass;
  logic [Q_W-1:0]     q1_scale [ROWS];
  logic [SHIFT_W-1:0] q1_shift [ROWS];
  logic               q1_relu  [ROWS];
  logic [COLUMNS-1:0] q1_sat4  [ROWS];
  logic [Q_W-1:0]     q2_scale [PAIRS];
  logic [SHIFT_W-1:0] q2_shift [PAIRS];
  logic               q2_relu  [PAIRS];
  logic [COLUMNS-1:0] q2_sat4  [PAIRS];

  always_ff @(posedge gclk) begin
    if (tag_valid[2] && tag_scale[2]) begin
      scale_word <= {rdata1, rdata0};
    end
  end

  always_ff @(posedge gclk) begin
    pass_delay[0] <= step_pass;
    for (int i = 1; i < 8; i++) begin
      pass_delay[i] <= pass_delay[i-1];
    end
  end

  assign q_pass = pass_delay[7];

  always_ff @(posedge gclk) begin
    for (int r = 0; r < ROWS; r++) begin
      q1_scale[r] <= scale_word[q_pass * Q_W +: Q_W];
      q1_shift[r] <= q_shift;
      q1_relu[r]  <= q_relu;
      q1_sat4[r]  <= q_sat4[q_pass * COLUMNS +: COLUMNS];
    end
    for (int p = 0; p < PAIRS; p++) begin
      q2_scale[p] <= q1_scale[p / ROW_PAIRS];
      q2_shift[p] <= q1_shift[p / ROW_PAIRS];
      q2_relu[p]  <= q1_relu[p / ROW_PAIRS];
      q2_sat4[p]  <= q1_sat4[p / ROW_PAIRS];
    end
  end

  // ==========================================================================
  // Tile ports
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < BANDS; k++) begin
      tile_wt_load[k] = st2_load[k / 2];
      tile_wt_slot[k] = st2_slot[k / 2];
      tile_wt_data[k] = st2_data[k / 2];
      tile_q_scale[k] = q2_scale[k / 2];
      tile_q_shift[k] = q2_shift[k / 2];
      tile_q_relu[k]  = q2_relu[k / 2];
      tile_q_sat4[k]  = q2_sat4[k / 2];
    end
  end

endmodule
