// Reset synchronizer: asynchronous assertion, release on the second edge
module tseq_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;
  logic bypass_rst_n;
  logic functional_rst_n;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan controls the reset directly in test mode.
  // The bypass is built from kit cells so that synthesis can't merge it into a complex gate.
  // Holding test_mode low then makes bypass_rst_n a constant, which cuts the raw reset off.
  AND2x2_ASAP7_75t_R u_bypass (
    .A(async_rst_n),
    .B(test_mode),
    .Y(bypass_rst_n)
  );

  assign functional_rst_n = second_stage && !test_mode;

  OR2x2_ASAP7_75t_R u_select (
    .A(bypass_rst_n),
    .B(functional_rst_n),
    .Y(sync_rst_n)
  );

endmodule
