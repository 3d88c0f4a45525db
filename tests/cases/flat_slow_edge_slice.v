// Slice stand-in for the flat timing check's self-test; its parasitics make the output too slow
module flat_slow_edge_slice (clk, ring_clk, d, ring_d, q, ring_q);
  input clk;
  input ring_clk;
  input d;
  input ring_d;
  output q;
  output ring_q;

  wire launch;
  wire ring_launch;

  DFFHQNx1_ASAP7_75t_L launch_reg (.CLK(clk), .D(d), .QN(launch));
  BUFx2_ASAP7_75t_R out_buf (.A(launch), .Y(q));
  DFFHQNx1_ASAP7_75t_L ring_reg (.CLK(ring_clk), .D(ring_d), .QN(ring_launch));
  BUFx2_ASAP7_75t_R ring_buf (.A(ring_launch), .Y(ring_q));
endmodule
