// Scan chain with a missing link

module scan_case (clk, scan_en, test_mode, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input d;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire a0;
  wire a1;

  // The second flop's scan input is tied low in place of the first flop's output.
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(a0), .SE(scan_en), .SI(1'b0), .QN(a1));
  BUFx2_ASAP7_75t_R chain0_buffer (.A(a1), .Y(scan_out[0]));
endmodule
