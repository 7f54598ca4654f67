// Tile configuration: decodes the broadcast word held in the edge registers and writes it on
// the next edge. We give every configuration word its own clock gate, opened by its address,
// so the tables, patterns and trigger mask load without enable muxes and see no clock between
// writes. Rows and mask bits of states above the last have no storage, so writes to them are lost.
module tseq_tile_config
  import tseq_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic write_valid,
  input  logic [CFG_ADDR_BITS-1:0] write_addr,
  input  logic [CFG_DATA_BITS-1:0] write_data,
  output logic [NUM_CODES*EVENT_BITS/CFG_DATA_BITS-1:0] code_row_clk,
  output logic [2*NUM_STATES-1:0] transition_row_clk,
  output logic [NUM_PATTERNS*NUM_CHANNELS-1:0] pattern_mask,
  output logic [NUM_PATTERNS*NUM_CHANNELS-1:0] pattern_value,
  output logic [NUM_PATTERNS*NUM_CHANNELS-1:0] pattern_edge,
  output logic [NUM_STATES-1:0] trigger_mask
);

  localparam int CODE_WORDS = NUM_CODES * EVENT_BITS / CFG_DATA_BITS;
  localparam int PATTERN_WORDS = 3;

  logic trigger_clk;

  // Code table rows
  for (genvar w = 0; w < CODE_WORDS; w++) begin : gen_code_row
    tseq_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_valid && write_addr == CFG_ADDR_BITS'(CFG_CODE_BASE + w)),
      .scan_en  (scan_en),
      .gated_clk(code_row_clk[w])
    );
  end

  // Transition table rows
  for (genvar w = 0; w < 2*NUM_STATES; w++) begin : gen_transition_row
    tseq_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_valid && write_addr == CFG_ADDR_BITS'(CFG_TRANSITION_BASE + w)),
      .scan_en  (scan_en),
      .gated_clk(transition_row_clk[w])
    );
  end

  // Pattern registers
  for (genvar p = 0; p < NUM_PATTERNS; p++) begin : gen_pattern
    logic [PATTERN_WORDS-1:0] word_clk;
    logic [NUM_CHANNELS-1:0] mask;
    logic [NUM_CHANNELS-1:0] value;
    logic [NUM_CHANNELS-1:0] edge_mask;

    for (genvar r = 0; r < PATTERN_WORDS; r++) begin : gen_word
      tseq_clock_gate u_gate (
        .clk      (clk),
        .enable   (write_valid && write_addr == CFG_ADDR_BITS'(CFG_PATTERN_BASE + PATTERN_WORDS*p + r)),
        .scan_en  (scan_en),
        .gated_clk(word_clk[r])
      );
    end

    always_ff @(posedge word_clk[0]) begin
      mask <= write_data;
    end

    always_ff @(posedge word_clk[1]) begin
      value <= write_data;
    end

    always_ff @(posedge word_clk[2]) begin
      edge_mask <= write_data;
    end

    assign pattern_mask[p*NUM_CHANNELS +: NUM_CHANNELS] = mask;
    assign pattern_value[p*NUM_CHANNELS +: NUM_CHANNELS] = value;
    assign pattern_edge[p*NUM_CHANNELS +: NUM_CHANNELS] = edge_mask;
  end

  // Trigger mask
  tseq_clock_gate u_trigger_gate (
    .clk      (clk),
    .enable   (write_valid && write_addr == CFG_ADDR_BITS'(CFG_TRIGGER_MASK)),
    .scan_en  (scan_en),
    .gated_clk(trigger_clk)
  );

  always_ff @(posedge trigger_clk) begin
    trigger_mask <= write_data[NUM_STATES-1:0];
  end

endmodule
