// Sequencer tile: runs one copy of the trigger sequencer for every entry state over four
// consecutive samples, and hands the top each copy's exit state and first hitting sample as
// the tile map. A group moves one stage a cycle through the edge registers, pattern match,
// code lookup, column select and two levels of composition, and every stage is clock-gated
// by the group's valid. The tables and patterns are written by the configuration broadcast.
module tseq_tile
  import tseq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [TILE_DATA_BITS-1:0] smp_data,
  input  logic [NUM_CHANNELS-1:0] smp_prev,
  input  logic smp_valid,
  output logic [TILE_MAP_BITS-1:0] map_out,
  input  logic cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_data,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int SAMPLE_MAP_BITS = NUM_STATES * (STATE_BITS + 1);

  logic reset_n;
  logic [TILE_DATA_BITS-1:0] sample_data;
  logic [NUM_CHANNELS-1:0] sample_prev;
  logic sample_valid;
  logic write_valid;
  logic [CFG_ADDR_BITS-1:0] write_addr;
  logic [CFG_DATA_BITS-1:0] write_data;

  logic [NUM_CODES*EVENT_BITS/CFG_DATA_BITS-1:0] code_row_clk;
  logic [2*NUM_STATES-1:0] transition_row_clk;
  logic [NUM_PATTERNS*NUM_CHANNELS-1:0] pattern_mask;
  logic [NUM_PATTERNS*NUM_CHANNELS-1:0] pattern_value;
  logic [NUM_PATTERNS*NUM_CHANNELS-1:0] pattern_edge;
  logic [NUM_STATES-1:0] trigger_mask;

  logic [TILE_SAMPLES*NUM_PATTERNS-1:0] match;
  logic match_valid;
  logic [TILE_SAMPLES*EVENT_BITS-1:0] event_code;
  logic event_valid;
  logic [TILE_SAMPLES*SAMPLE_MAP_BITS-1:0] sample_map;
  logic sample_map_valid;

  // Edge registers and stage 1
  tseq_tile_input u_sample_input (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_prev    (smp_prev),
    .smp_valid   (smp_valid),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .reset_n     (reset_n),
    .sample_data (sample_data),
    .sample_prev (sample_prev),
    .sample_valid(sample_valid),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data)
  );

  // Configuration
  tseq_tile_config u_tile_config (
    .clk               (clk),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .code_row_clk      (code_row_clk),
    .transition_row_clk(transition_row_clk),
    .pattern_mask      (pattern_mask),
    .pattern_value     (pattern_value),
    .pattern_edge      (pattern_edge),
    .trigger_mask      (trigger_mask)
  );

  // Stage 2
  tseq_pattern_match u_pattern_match (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset_n      (reset_n),
    .sample_data  (sample_data),
    .sample_prev  (sample_prev),
    .sample_valid (sample_valid),
    .pattern_mask (pattern_mask),
    .pattern_value(pattern_value),
    .pattern_edge (pattern_edge),
    .match        (match),
    .match_valid  (match_valid)
  );

  // Stage 3
  tseq_code_table u_code_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset_n    (reset_n),
    .row_clk    (code_row_clk),
    .write_data (write_data),
    .match      (match),
    .match_valid(match_valid),
    .event_code (event_code),
    .event_valid(event_valid)
  );

  // Stage 4
  tseq_transition_table u_transition_table (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_n         (reset_n),
    .row_clk         (transition_row_clk),
    .write_data      (write_data),
    .trigger_mask    (trigger_mask),
    .event_code      (event_code),
    .event_valid     (event_valid),
    .sample_map      (sample_map),
    .sample_map_valid(sample_map_valid)
  );

  // Stages 5 and 6
  tseq_tile_compose u_tile_compose (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_n         (reset_n),
    .sample_map      (sample_map),
    .sample_map_valid(sample_map_valid),
    .map_out         (map_out)
  );

  // Low until the scan chains are stitched
  assign scan_out = '0;

endmodule
