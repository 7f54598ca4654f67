// Shift a random pattern through every scan chain of a final netlist and read it back
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 2;
`endif
  localparam int CHECKED = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // 100 MHz, as in shift mode
  always #5 clk = ~clk;

  // Shift mode holds scan_en and test_mode high, with the reset released
`ifdef SCAN_TOP
  tseq_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .smp_data  ('0),
    .smp_valid ('0),
    .xtr_arm   (1'b0),
    .xtr_trig  (),
    .xtr_trig_pos(),
    .xtr_state (),
    .hclk      (clk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     ('0),
    .htrans    ('0),
    .hwrite    (1'b0),
    .hsize     ('0),
    .hwdata    ('0),
    .hready    (1'b1),
    .hrdata    (),
    .hreadyout (),
    .hresp     (),
    .rec_valid (),
    .rec_data  (),
    .rec_ready (1'b0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  tseq_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .smp_data  ('0),
    .smp_prev  ('0),
    .smp_valid (1'b0),
    .map_out   (),
    .cfg_valid (1'b0),
    .cfg_addr  ('0),
    .cfg_data  ('0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int length [CHAINS];
  int invert [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    int longest;
    int errors;
    bit expected;

    // Chain lengths and inversions from the netlist trace
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
        $display("SCAN FAIL chain %0d has no length or inversion given", chain);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Shift
    // A bit driven at falling edge k is at the chain's end after `length` rising edges, so it is
    // read at falling edge k + length.
    errors = 0;
    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + CHECKED) begin
          expected = sent[chain][cycle - length[chain]] ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 16) begin
              $display("SCAN FAIL chain %0d bit %0d: scan_out %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain], expected);
            end
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d inverting %0d", chain, length[chain], invert[chain]);
    end
    if (errors != 0) begin
      $error("SCAN FAIL %0d of %0d bits came back wrong", errors, CHAINS * CHECKED);
    end else begin
      $display("SCAN PASS %0d chains, %0d bits each", CHAINS, CHECKED);
    end
    $finish;
  end

endmodule
