// Bad input for the scan check: the second flop of chain 0 has its scan enable tied low, so it
// loads its data input during shift while the netlist still reads as a whole chain
module scan_enable_open (clk, d, scan_en, test_mode, scan_in, scan_out, q);
  input clk;
  input d;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output q;

  wire a0;
  wire a1;
  wire a2;
  wire b0;
  wire b0_inverted;
  wire b1;
  wire low;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  SDFHx1_ASAP7_75t_L chain0_first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L chain0_second (.CLK(clk), .D(d), .SE(low), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L chain0_third (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
  BUFx2_ASAP7_75t_R out0 (.A(a2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L chain1_first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  INVx1_ASAP7_75t_R between (.A(b0), .Y(b0_inverted));
  SDFHx1_ASAP7_75t_L chain1_second (.CLK(clk), .D(b0), .SE(scan_en), .SI(b0_inverted), .QN(b1));
  assign scan_out[1] = b1;
  assign q = b1;
endmodule
