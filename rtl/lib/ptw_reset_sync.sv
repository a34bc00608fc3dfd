// Reset synchronizer

module ptw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Pass assertion through the flops as well as release, so the domain enters
  // reset on a clock edge and no scoreboard sees a half-taken request.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
