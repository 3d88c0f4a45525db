// Bad input for the clock-gating check: one flop of four behind a working clock gate
module gating_ungated (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;

  wire clk_buffered;
  wire clk_inverted;
  wire clk_gated;
  wire clk_always;
  wire one;

  BUFx2_ASAP7_75t_R root_buffer (.A(clk), .Y(clk_buffered));
  INVx1_ASAP7_75t_R root_inverter (.A(clk_buffered), .Y(clk_inverted));
  ICGx1_ASAP7_75t_R gate (.CLK(clk_buffered), .ENA(enable), .SE(1'b0), .GCLK(clk_gated));
  TIEHIx1_ASAP7_75t_R tie (.H(one));
  ICGx1_ASAP7_75t_R gate_open (.CLK(clk_buffered), .ENA(one), .SE(1'b0), .GCLK(clk_always));

  // behind the gate
  DFFHQNx1_ASAP7_75t_R gated_flop (.CLK(clk_gated), .D(d[0]), .QN(q[0]));

  // on the buffered and the inverted root clock
  DFFHQNx1_ASAP7_75t_R free_flop (.CLK(clk_buffered), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R inverted_flop (.CLK(clk_inverted), .D(d[2]), .QN(q[2]));

  // behind a gate whose enable is tied high
  DFFHQNx1_ASAP7_75t_R open_flop (.CLK(clk_always), .D(d[3]), .QN(q[3]));
endmodule
