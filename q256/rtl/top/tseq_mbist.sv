// Memory BIST of the record SRAM banks of the 256-record derivative. It runs March C- with solid
// backgrounds: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0. Each element sweeps
// the 256 words in record order with the read of one word and the write of the word before it in
// the same cycle, so the write always follows its own read, and the two always fall in different
// banks. A last cycle per element finishes the final write and compare. The failure log's
// address is the record address, whose bit 0 names the bank.
module tseq_mbist
  import tseq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  output logic busy,
  output logic done,
  output logic fail,

  // SRAM through its wrapper
  output logic ram_write_enable,
  output logic [QUEUE_ADDR_BITS-1:0] ram_write_address,
  output logic ram_write_value,
  output logic ram_read_enable,
  output logic [QUEUE_ADDR_BITS-1:0] ram_read_address,
  input  logic [RECORD_BITS-1:0] ram_read_data,

  // Failure log
  output logic [QUEUE_ADDR_BITS-1:0] log_address,
  output logic [2:0] log_element,
  output logic [7:0] log_count,
  output logic [RECORD_BITS-1:0] log_bits
);

  localparam int LAST_ELEMENT = 5;

  logic [2:0] element;
  logic [QUEUE_ADDR_BITS:0] step;
  logic [QUEUE_ADDR_BITS-1:0] previous_address;
  logic sweep_end;
  logic element_reads;
  logic element_writes;
  logic read_ones;
  logic descending;
  logic compare;

  // Element decode
  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'(LAST_ELEMENT);
  assign read_ones = element == 3'd2 || element == 3'd4;
  assign ram_write_value = element == 3'd1 || element == 3'd3;
  assign descending = element >= 3'd3;
  assign sweep_end = step[QUEUE_ADDR_BITS];

  // Read this step's word, write the previous one
  assign ram_read_address = descending ? ~step[QUEUE_ADDR_BITS-1:0] : step[QUEUE_ADDR_BITS-1:0];
  assign ram_read_enable = busy && element_reads && !sweep_end;
  assign ram_write_address = previous_address;
  assign ram_write_enable = busy && element_writes && step != '0;
  assign compare = busy && element_reads && step != '0;

  always_ff @(posedge clk) begin
    previous_address <= ram_read_address;
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      element <= '0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      element <= '0;
      step <= '0;
    end else if (busy) begin
      if (compare && ram_read_data != {RECORD_BITS{read_ones}}) begin
        fail <= 1'b1;
      end
      if (!sweep_end) begin
        step <= step + 1'b1;
      end else if (element == 3'(LAST_ELEMENT)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else begin
        element <= element + 1'b1;
        step <= '0;
      end
    end
  end

  // Failure log of the read compared in this cycle
  tseq_bist_log u_log (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .busy       (busy),
    .compare    (compare),
    .address    (previous_address),
    .element    (element),
    .difference (ram_read_data ^ {RECORD_BITS{read_ones}}),
    .log_address(log_address),
    .log_element(log_element),
    .log_count  (log_count),
    .log_bits   (log_bits)
  );

endmodule
