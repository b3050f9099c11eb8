// ============================================================================
// dei_tile_column.sv
// Eight processing elements of one array column
// ============================================================================

module dei_tile_column
  import dei_pkg::*;
(
  input  logic                     clk,
  input  logic [SLOTS-1:0]         slot_clk,
  input  logic [LANES*8-1:0]       weight_word,
  input  logic [1:0][SLOTS-1:0]    slot_select,
  input  logic [ACT_W-1:0]         activation,
  output logic signed [18:0]       column_sum
);

  localparam int HALF_W = LANES * 4;

  logic [SLOTS-1:0][LANES*8-1:0]  slot_term;
  logic [LANES*8-1:0]             selected_next;
  logic [LANES*8-1:0]             selected;
  logic signed [15:0]             product [LANES];
  logic signed [18:0]             column_sum_next;
  logic signed [18:0]             column_sum_early;

  // Weight slots, each on its own gated clock
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [LANES*8-1:0] weight;

    always_ff @(posedge slot_clk[s]) begin
      weight <= weight_word;
    end

    assign slot_term[s] = weight & {{HALF_W{slot_select[1][s]}}, {HALF_W{slot_select[0][s]}}};
  end

  // Slot select (T)
  always_comb begin
    selected_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      selected_next |= slot_term[s];
    end
  end

  always_ff @(posedge clk) begin
    selected <= selected_next;
  end

  // Products (T+1)
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      product[i] <= $signed(activation[8*i +: 8]) * $signed(selected[8*i +: 8]);
    end
  end

  // Column sum (T+2)
  always_comb begin
    column_sum_next = '0;
    for (int i = 0; i < LANES; i++) begin
      column_sum_next += 19'(product[i]);
    end
  end

  always_ff @(posedge clk) begin
    column_sum_early <= column_sum_next;
  end

  // The sum is ready a cycle early. This register holds the fixed latency and
  // gives the route to the accumulator a cycle of its own.
  always_ff @(posedge clk) begin
    column_sum <= column_sum_early;
  end

endmodule
