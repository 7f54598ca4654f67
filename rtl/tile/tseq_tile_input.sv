// Tile edge registers: samples at stage 1, reset and configuration broadcast
module tseq_tile_input
  import tseq_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,
  input  logic [TILE_DATA_BITS-1:0] smp_data,
  input  logic [NUM_CHANNELS-1:0] smp_prev,
  input  logic smp_valid,
  input  logic cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_data,
  output logic reset_n,
  output logic [TILE_DATA_BITS-1:0] sample_data,
  output logic [NUM_CHANNELS-1:0] sample_prev,
  output logic sample_valid,
  output logic write_valid,
  output logic [CFG_ADDR_BITS-1:0] write_addr,
  output logic [CFG_DATA_BITS-1:0] write_data
);

  logic sample_clk;
  logic write_clk;

  // Reset edge register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Samples, loaded only for a valid group. The port valid drives the gate directly, so its
  // input budget must also cover the enable setup of the gate, which sees the clock early.
  tseq_clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (smp_valid),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data <= smp_data;
    sample_prev <= smp_prev;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // Configuration word
  tseq_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (cfg_valid),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  always_ff @(posedge clk) begin
    write_valid <= cfg_valid;
  end

endmodule
