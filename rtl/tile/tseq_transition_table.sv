// Transition table: NEXT[q][e] for every state and event code, held in flops and written
// half a row (eight events) at a time on the gated clocks from the tile configuration.
// At stage 4 the event code of each sample selects one column, which gives that sample's
// next state for every entry state. The hit bit of an entry is the trigger mask of its next state.
module tseq_transition_table
  import tseq_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset_n,
  input  logic [2*NUM_STATES-1:0] row_clk,
  input  logic [CFG_DATA_BITS-1:0] write_data,
  input  logic [NUM_STATES-1:0] trigger_mask,
  input  logic [TILE_SAMPLES*EVENT_BITS-1:0] event_code,
  input  logic event_valid,
  output logic [TILE_SAMPLES*NUM_STATES*(STATE_BITS+1)-1:0] sample_map,
  output logic sample_map_valid
);

  localparam int FIELDS_PER_WORD = NUM_EVENTS / 2;
  localparam int FIELD_BITS = CFG_DATA_BITS / FIELDS_PER_WORD;
  localparam int ENTRY_BITS = STATE_BITS + 1;
  localparam int MAP_BITS = NUM_STATES * ENTRY_BITS;
  localparam int STATE_CODES = 1 << STATE_BITS;

  logic [NUM_STATES-1:0][NUM_EVENTS-1:0][STATE_BITS-1:0] next_state;
  logic [STATE_CODES-1:0] trigger_state;
  logic [TILE_SAMPLES*MAP_BITS-1:0] sample_map_next;
  logic stage_clk;

  // Table rows, the low state bits of each field
  for (genvar q = 0; q < NUM_STATES; q++) begin : gen_state
    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic [FIELDS_PER_WORD-1:0][STATE_BITS-1:0] half_row;

      always_ff @(posedge row_clk[2*q + h]) begin
        for (int n = 0; n < FIELDS_PER_WORD; n++) begin
          half_row[n] <= write_data[n*FIELD_BITS +: STATE_BITS];
        end
      end

      assign next_state[q][h*FIELDS_PER_WORD +: FIELDS_PER_WORD] = half_row;
    end
  end

  // Targets above the last state come only from a bad table write. We give them no hit so
  // that the select stays defined.
  assign trigger_state = STATE_CODES'(trigger_mask);

  // Column selects
  for (genvar s = 0; s < TILE_SAMPLES; s++) begin : gen_sample
    logic [EVENT_BITS-1:0] sample_event;

    assign sample_event = event_code[s*EVENT_BITS +: EVENT_BITS];

    for (genvar q = 0; q < NUM_STATES; q++) begin : gen_entry
      logic [STATE_BITS-1:0] target;

      assign target = next_state[q][sample_event];
      assign sample_map_next[s*MAP_BITS + q*ENTRY_BITS +: STATE_BITS] = target;
      assign sample_map_next[s*MAP_BITS + q*ENTRY_BITS + STATE_BITS] = trigger_state[target];
    end
  end

  // Stage 4
  tseq_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (event_valid),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    sample_map <= sample_map_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_map_valid <= 1'b0;
    end else begin
      sample_map_valid <= event_valid;
    end
  end

endmodule
