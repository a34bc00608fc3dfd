// Scan chains with one flop off the scan enable

module scan_case (clk, scan_en, test_mode, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0;
  wire a1;
  wire a2;
  wire b0;
  wire b1;

  // Whole chain of three flops and an inverter
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_SL chain0_flop2 (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
  INVx1_ASAP7_75t_R chain0_inverter (.A(a2), .Y(scan_out[0]));

  // The second flop's scan enable is tied low, so it loads its functional input while shifting.
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(d), .SE(1'b0), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_R chain1_buffer (.A(b1), .Y(scan_out[1]));
endmodule
