// One registered composer of the tree, on its own gated clock
module tseq_compose_stage
  import tseq_pkg::*;
#(
  parameter int INDEX_BITS = 2
) (
  input  logic clk,
  input  logic later_identity,
  input  logic [NUM_STATES*(STATE_BITS+1+INDEX_BITS)-1:0] earlier_map,
  input  logic [NUM_STATES*(STATE_BITS+1+INDEX_BITS)-1:0] later_map,
  output logic [NUM_STATES*(STATE_BITS+2+INDEX_BITS)-1:0] composed_map
);

  localparam int ENTRY_BITS = STATE_BITS + 1 + INDEX_BITS;

  logic [NUM_STATES*ENTRY_BITS-1:0] identity_map;
  logic [NUM_STATES*ENTRY_BITS-1:0] second_map;
  logic [NUM_STATES*(ENTRY_BITS+1)-1:0] composed;

  // Identity map: every entry exits in its own state without a hit
  for (genvar entry = 0; entry < NUM_STATES; entry++) begin : gen_identity
    assign identity_map[entry*ENTRY_BITS +: ENTRY_BITS] = ENTRY_BITS'(entry);
  end

  // An unfed later operand in two-tile mode acts as the identity
  assign second_map = later_identity ? identity_map : later_map;

  tseq_compose #(
    .INDEX_BITS(INDEX_BITS)
  ) u_compose (
    .earlier_map (earlier_map),
    .later_map   (second_map),
    .composed_map(composed)
  );

  always_ff @(posedge clk) begin
    composed_map <= composed;
  end

endmodule
