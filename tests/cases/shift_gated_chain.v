// Bad input for the shift timing check: a chain through two flops behind a clock gate whose test
// enable is the scan enable, so that holding the scan enable at 1 stops the gated clock
module shift_gated_chain (clk, enable, d, scan_en, scan_in, scan_out, q);
  input clk;
  input enable;
  input d;
  input scan_en;
  input scan_in;
  output scan_out;
  output q;

  wire clk_gated;
  wire free0;
  wire free1;
  wire gated0;
  wire gated1;
  wire free2;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));

  // chain: two free flops, the two gated ones, and a free one behind them
  SDFHx1_ASAP7_75t_L free_first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(free0));
  SDFHx1_ASAP7_75t_L free_second (.CLK(clk), .D(free0), .SE(scan_en), .SI(free0), .QN(free1));
  SDFHx1_ASAP7_75t_L gated_first (.CLK(clk_gated), .D(free1), .SE(scan_en), .SI(free1), .QN(gated0));
  SDFHx1_ASAP7_75t_L gated_second (.CLK(clk_gated), .D(gated0), .SE(scan_en), .SI(gated0), .QN(gated1));
  SDFHx1_ASAP7_75t_L free_last (.CLK(clk), .D(gated1), .SE(scan_en), .SI(gated1), .QN(free2));

  assign scan_out = free2;
  assign q = free2;
endmodule
