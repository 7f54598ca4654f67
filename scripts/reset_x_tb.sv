// Four-state start: no control output of the top may be unknown once both resets have acted
`timescale 1ns/1ps

module reset_x_tb;

  localparam int CHECKED_CYCLES = 200;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [1023:0] smp_data = '0;
  logic [7:0] smp_valid = '0;
  logic [16:0] scan_in = '0;

  wire xtr_trig;
  wire [4:0] xtr_trig_pos;
  wire [3:0] xtr_state;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire rec_valid;
  wire [63:0] rec_data;
  wire [16:0] scan_out;

  // Core at 1.1 GHz, AHB-Lite at 400 MHz, unrelated
  always #0.4545 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // Functional use: scan and test mode low, no bus transfer, no arm, the stream ready
  tseq_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .xtr_arm     (1'b0),
    .xtr_trig    (xtr_trig),
    .xtr_trig_pos(xtr_trig_pos),
    .xtr_state   (xtr_state),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       (12'h0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      (32'h0),
    .hready      (1'b1),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (1'b1),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Samples and valids keep moving, with defined values
  always @(negedge clk) begin
    for (int word = 0; word < 32; word++) begin
      smp_data[32*word +: 32] <= $urandom;
    end
    smp_valid <= 8'($urandom);
    scan_in <= 17'($urandom);
  end

  int unknown;

  task automatic look(string clock_name);
    // scan_out is no control output: in functional use it shows the last register of each
    // chain, which may be a table bit that no reset defines
    if ($isunknown(xtr_trig) || $isunknown(xtr_trig_pos) || $isunknown(xtr_state) ||
        $isunknown(rec_valid) || $isunknown(hreadyout) || $isunknown(hresp)) begin
      unknown++;
      if (unknown <= 8) begin
        $display("RESET_X FAIL at %0.3f ns (%s): xtr_trig %b xtr_trig_pos %b xtr_state %b rec_valid %b hreadyout %b hresp %b scan_out %b",
                 $realtime, clock_name, xtr_trig, xtr_trig_pos, xtr_state, rec_valid, hreadyout, hresp, scan_out);
      end
    end
  endtask

  initial begin
    unknown = 0;

    // Both resets from time 0, for longer than the synchronizers need
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    hresetn = 1'b1;

    // The core leaves reset at the eighth clk edge after rst_n rises, which has passed here
    repeat (16) @(posedge clk);
    fork
      repeat (CHECKED_CYCLES) begin
        @(negedge clk);
        look("clk");
      end
      repeat (CHECKED_CYCLES / 2) begin
        @(negedge hclk);
        look("hclk");
      end
    join

    if (unknown != 0) begin
      $error("RESET_X FAIL %0d samples with an unknown control output", unknown);
    end else begin
      $display("RESET_X PASS %0d core and %0d bus cycles, no unknown control output", CHECKED_CYCLES,
               CHECKED_CYCLES / 2);
    end
    $finish;
  end

endmodule
