// Free-running group timestamp on the core clock
module tseq_timestamp
  import tseq_pkg::*;
#(
  parameter logic [TIMESTAMP_BITS-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst_n,
  output logic [TIMESTAMP_BITS-1:0] count
);

  localparam int LOW_BITS = 16;

  logic [LOW_BITS-1:0] low;
  logic [TIMESTAMP_BITS-LOW_BITS-1:0] high;
  logic low_full;

  // The carry into the upper part is registered a cycle ahead, so no 48-bit carry chain is
  // left in one period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= RESET_VALUE[LOW_BITS-1:0];
      high <= RESET_VALUE[TIMESTAMP_BITS-1:LOW_BITS];
      low_full <= RESET_VALUE[LOW_BITS-1:0] == '1;
    end else begin
      low <= low + 1'b1;
      low_full <= low == {{(LOW_BITS-1){1'b1}}, 1'b0};
      if (low_full) begin
        high <= high + 1'b1;
      end
    end
  end

  assign count = {high, low};

endmodule
