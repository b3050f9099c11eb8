// ============================================================================
// dei_tile_contract.sv
// Weight and control rules that a tile's ports keep
// ============================================================================

module dei_tile_contract #(
  parameter SLOTS    = 18,
  parameter SLOT_W   = 5,
  parameter WEIGHT_W = 256
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                wt_load,
  input  wire [SLOT_W-1:0]   wt_slot,
  input  wire [WEIGHT_W-1:0] wt_data,
  input  wire [SLOT_W-1:0]   ctl_slot,
  input  wire                ctl_first,
  input  wire                ctl_last,

  output wire                steady,
  output wire                loaded_reads,
  output wire                framed_last,
  output reg  [SLOTS-1:0]    loaded
);

  reg                started;
  reg                last_rst_n;
  reg [SLOT_W-1:0]   last_slot;
  reg [WEIGHT_W-1:0] last_data;
  reg                frame_open;
  reg [SLOTS-1:0]    loaded_now;

  wire               in_frame;

  // A load on the port in cycle c serves the control of cycle c on. The
  // reset forgets every load.
  always @(*) begin
    loaded_now = loaded;
    if (rst_n && wt_load && wt_slot < SLOTS) begin
      loaded_now[wt_slot] = 1'b1;
    end
  end

  // An accumulation runs from ctl_first to ctl_last, and a reset ends it
  assign in_frame = ctl_first || frame_open;

  // The slot and word move only with a load, or on the first edge of a reset
  assign steady = !started || wt_load || !last_rst_n
               || (wt_slot == last_slot && wt_data == last_data);

  // Every read of an accumulation is of a slot loaded since the reset
  assign loaded_reads = !in_frame || (ctl_slot < SLOTS && loaded_now[ctl_slot]);

  // Every requantization closes an accumulation
  assign framed_last = !ctl_last || in_frame;

  always @(posedge clk) begin
    started    <= 1'b1;
    last_rst_n <= rst_n;
    last_slot  <= wt_slot;
    last_data  <= wt_data;
    loaded     <= rst_n ? loaded_now : {SLOTS{1'b0}};
    frame_open <= rst_n && in_frame && !ctl_last;
  end

endmodule
