// Composition of two sequencer maps, earlier samples first.
// For each entry state the later map is looked up at the earlier map's exit.
// The index grows by one bit: 0 selects the earlier half, 1 the later one,
// and it is 0 when neither half hits.
module tseq_compose
  import tseq_pkg::*;
#(
  parameter int INDEX_BITS = 2
) (
  input  logic [NUM_STATES*(STATE_BITS+1+INDEX_BITS)-1:0] earlier_map,
  input  logic [NUM_STATES*(STATE_BITS+1+INDEX_BITS)-1:0] later_map,
  output logic [NUM_STATES*(STATE_BITS+2+INDEX_BITS)-1:0] composed_map
);

  localparam int IN_BITS = STATE_BITS + 1 + INDEX_BITS;
  localparam int OUT_BITS = IN_BITS + 1;

  for (genvar entry = 0; entry < NUM_STATES; entry++) begin : gen_entry
    logic [IN_BITS-1:0] first;
    logic [IN_BITS-1:0] second;
    logic [STATE_BITS-1:0] middle;
    logic first_hit;
    logic second_hit;

    assign first = earlier_map[entry*IN_BITS +: IN_BITS];
    assign middle = first[STATE_BITS-1:0];
    assign first_hit = first[STATE_BITS];
    assign second = later_map[middle*IN_BITS +: IN_BITS];
    assign second_hit = second[STATE_BITS];

    assign composed_map[entry*OUT_BITS +: STATE_BITS] = second[STATE_BITS-1:0];
    assign composed_map[entry*OUT_BITS + STATE_BITS] = first_hit | second_hit;

    if (INDEX_BITS == 0) begin : gen_first_index
      assign composed_map[entry*OUT_BITS + STATE_BITS + 1] = !first_hit && second_hit;
    end else begin : gen_wider_index
      logic [INDEX_BITS-1:0] first_index;
      logic [INDEX_BITS-1:0] second_index;
      assign first_index = first[IN_BITS-1 -: INDEX_BITS];
      assign second_index = second[IN_BITS-1 -: INDEX_BITS];
      assign composed_map[entry*OUT_BITS + STATE_BITS + 1 +: INDEX_BITS + 1] =
        first_hit ? {1'b0, first_index} : (second_hit ? {1'b1, second_index} : '0);
    end
  end

endmodule
