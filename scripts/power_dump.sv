// Activity of the bench's design over the power window of a run, with the bench inside
`timescale 1ns/1ps

module power_dump;

  tseq_tb bench ();

  real from_ns;
  real to_ns;
  string file_name;

  // The dump starts at the window's start, so that it holds the window alone, and the run ends
  // with it. A run with the same seed and no dump has already given the window and its verdict.
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) ||
        !$value$plusargs("dump_file=%s", file_name) || to_ns <= from_ns) begin
      $display("POWER_DUMP FAIL the window or the file is not given");
      $fatal(1);
    end
    $dumpfile(file_name);
    #(from_ns);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER_DUMP window %0.1f to %0.1f ns", from_ns, to_ns);
    $finish;
  end

endmodule
