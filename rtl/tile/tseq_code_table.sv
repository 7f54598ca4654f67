// Code table: the 256 event codes, held in flops and written eight codes (one word) at a time.
// Each word loads on its own gated clock from the tile configuration, so the array has no
// load muxes. At stage 3 the match byte of every sample selects its event code through a
// 256:1 mux tree.
module tseq_code_table
  import tseq_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset_n,
  input  logic [NUM_CODES*EVENT_BITS/CFG_DATA_BITS-1:0] row_clk,
  input  logic [CFG_DATA_BITS-1:0] write_data,
  input  logic [TILE_SAMPLES*NUM_PATTERNS-1:0] match,
  input  logic match_valid,
  output logic [TILE_SAMPLES*EVENT_BITS-1:0] event_code,
  output logic event_valid
);

  localparam int CODES_PER_WORD = CFG_DATA_BITS / EVENT_BITS;
  localparam int NUM_WORDS = NUM_CODES / CODES_PER_WORD;

  logic [NUM_CODES-1:0][EVENT_BITS-1:0] codes;
  logic [TILE_SAMPLES*EVENT_BITS-1:0] event_next;
  logic stage_clk;

  // Table words
  for (genvar w = 0; w < NUM_WORDS; w++) begin : gen_word
    logic [CFG_DATA_BITS-1:0] word;

    always_ff @(posedge row_clk[w]) begin
      word <= write_data;
    end

    assign codes[w*CODES_PER_WORD +: CODES_PER_WORD] = word;
  end

  // Lookups
  for (genvar s = 0; s < TILE_SAMPLES; s++) begin : gen_sample
    assign event_next[s*EVENT_BITS +: EVENT_BITS] = codes[match[s*NUM_PATTERNS +: NUM_PATTERNS]];
  end

  // Stage 3
  tseq_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (match_valid),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    event_code <= event_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= match_valid;
    end
  end

endmodule
