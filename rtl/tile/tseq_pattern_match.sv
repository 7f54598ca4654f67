// Pattern match: eight pattern units on each of the four samples, registered at stage 2.
// Sample 0 is compared with the previous sample from the tile port and every other sample
// with the one before it. Match byte i holds sample i, with bit p from pattern p.
module tseq_pattern_match
  import tseq_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset_n,
  input  logic [TILE_DATA_BITS-1:0] sample_data,
  input  logic [NUM_CHANNELS-1:0] sample_prev,
  input  logic sample_valid,
  input  logic [NUM_PATTERNS*NUM_CHANNELS-1:0] pattern_mask,
  input  logic [NUM_PATTERNS*NUM_CHANNELS-1:0] pattern_value,
  input  logic [NUM_PATTERNS*NUM_CHANNELS-1:0] pattern_edge,
  output logic [TILE_SAMPLES*NUM_PATTERNS-1:0] match,
  output logic match_valid
);

  logic stage_clk;
  logic [TILE_SAMPLES*NUM_PATTERNS-1:0] match_next;

  // Pattern units
  for (genvar s = 0; s < TILE_SAMPLES; s++) begin : gen_sample
    logic [NUM_CHANNELS-1:0] previous;

    if (s == 0) begin : gen_first
      assign previous = sample_prev;
    end else begin : gen_later
      assign previous = sample_data[(s-1)*NUM_CHANNELS +: NUM_CHANNELS];
    end

    for (genvar p = 0; p < NUM_PATTERNS; p++) begin : gen_pattern
      tseq_pattern_unit u_pattern (
        .mask     (pattern_mask[p*NUM_CHANNELS +: NUM_CHANNELS]),
        .value    (pattern_value[p*NUM_CHANNELS +: NUM_CHANNELS]),
        .edge_mask(pattern_edge[p*NUM_CHANNELS +: NUM_CHANNELS]),
        .sample   (sample_data[s*NUM_CHANNELS +: NUM_CHANNELS]),
        .previous (previous),
        .match    (match_next[s*NUM_PATTERNS + p])
      );
    end
  end

  // Stage 2
  tseq_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (sample_valid),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    match <= match_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= sample_valid;
    end
  end

endmodule
