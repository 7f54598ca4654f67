// Probe of the surviving mutants of the derivative's default draw, run on the sign-off's mutated
// netlist of that draw. probe_nets.svh, which make writes from that netlist, names the net that
// each survivor's changed term drives: the idle-and-transfer term of mutant 94, the tile-gate
// enable of mutant 92, the gated clock of tile 5's pattern 4 mask word, whose gate mutant 21
// feeds an inverted clock, and the reset of tile 6's sample input, which mutant 13 holds at 1. Every top output is hashed at each clk and hclk edge, each net apart,
// and the hashes are printed at the end.
`include "probe_nets.svh"

module tseq_mutant_probe;
  tseq_tb bench ();

  localparam longint unsigned HASH_START = 64'hCBF2_9CE4_8422_2325;
  localparam longint unsigned HASH_PRIME = 64'h0000_0100_0000_01B3;

  longint unsigned output_hash = HASH_START;
  longint unsigned transfer_hash = HASH_START;
  longint unsigned enable_hash = HASH_START;
  longint unsigned gate_hash = HASH_START;
  longint unsigned reset_hash = HASH_START;

  function automatic longint unsigned mix(longint unsigned hash, logic [127:0] value, int width);
    for (int i = 0; i < width; i++)
      hash = (hash ^ ((value[i] === 1'b1) ? 64'd1 : (value[i] === 1'b0) ? 64'd2 : 64'd3)) * HASH_PRIME;
    return hash;
  endfunction

  always @(posedge bench.clk) begin
    output_hash = mix(output_hash, {bench.xtr_trig, bench.xtr_trig_pos, bench.xtr_state, bench.rec_valid}, 11);
    output_hash = mix(output_hash, bench.rec_data, 64);
    output_hash = mix(output_hash, bench.scan_out, 17);
    enable_hash = mix(enable_hash, bench.dut.`PROBE_ENABLE, 1);
    reset_hash = mix(reset_hash, bench.dut.`PROBE_RESET, 1);
  end

  always @(posedge bench.hclk) begin
    output_hash = mix(output_hash, {bench.hrdata, bench.hreadyout, bench.hresp}, 34);
    transfer_hash = mix(transfer_hash, bench.dut.`PROBE_TRANSFER, 1);
  end

  always @(posedge bench.dut.`PROBE_GATE) gate_hash = mix(gate_hash, 128'(longint'($realtime * 1000.0)), 64);

  final $display("PROBE outputs %016h transfer %016h enable %016h gate %016h reset %016h", output_hash,
                 transfer_hash, enable_hash, gate_hash, reset_hash);
endmodule
