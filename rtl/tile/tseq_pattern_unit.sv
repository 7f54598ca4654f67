// Pattern unit: masked compare against a value, with an optional edge per channel
module tseq_pattern_unit
  import tseq_pkg::*;
(
  input  logic [NUM_CHANNELS-1:0] mask,
  input  logic [NUM_CHANNELS-1:0] value,
  input  logic [NUM_CHANNELS-1:0] edge_mask,
  input  logic [NUM_CHANNELS-1:0] sample,
  input  logic [NUM_CHANNELS-1:0] previous,
  output logic match
);

  logic [NUM_CHANNELS-1:0] level_ok;
  logic [NUM_CHANNELS-1:0] edge_ok;

  assign level_ok = ~(sample ^ value);
  assign edge_ok = ~edge_mask | (sample ^ previous);
  assign match = &(~mask | (level_ok & edge_ok));

endmodule
