// Ports of one tile copy over the power window of a bench run, with the bench inside: the test
// whose power the tile's placement and repairs price. The window comes from a first run of the
// same seed, as for the own power check.
`timescale 1ns/1ps

module tile_port_dump;

  tseq_tb bench ();

  real from_ns;
  real to_ns;
  string file_name;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) ||
        !$value$plusargs("dump_file=%s", file_name) || to_ns <= from_ns) begin
      $display("PORT_DUMP FAIL the window or the file is not given");
      $fatal(1);
    end
    $dumpfile(file_name);
    #(from_ns);
    $dumpvars(1, bench.dut.u_tile_0);
    #(to_ns - from_ns);
    $dumpflush;
    $display("PORT_DUMP window %0.1f to %0.1f ns", from_ns, to_ns);
    $finish;
  end

endmodule
