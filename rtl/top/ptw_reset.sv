// Clock-domain reset

module ptw_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  output logic core_rst_n,
  output logic [7:0] slice_rst_n,
  output logic scoreboard_clear
);

  logic rst_sync_n;
  logic reg_rst_sync_n;

  ptw_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(rst_sync_n)
  );

  // Bring the register reset across to see both resets at once
  ptw_reset_sync u_reg_rst_sync (
    .clk(clk),
    .rst_n_in(reg_rst_n),
    .rst_n_out(reg_rst_sync_n)
  );

  // Register the released reset for the top and for each slice. The eight
  // slice flops are equal on purpose, one placed beside each slice, and must
  // not be merged.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_sync_n;
    slice_rst_n <= {8{rst_sync_n}};
    scoreboard_clear <= !rst_sync_n && !reg_rst_sync_n;
  end

endmodule
