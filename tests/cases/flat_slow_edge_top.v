// Top stand-in for the flat timing check's self-test: one register on each side of the slice
module flat_slow_edge_top (clk, ring_clk, d, ring_d, q);
  input clk;
  input ring_clk;
  input d;
  input ring_d;
  output q;

  wire to_slice;
  wire from_slice;
  wire ring_from_slice;

  DFFHQNx1_ASAP7_75t_L send_reg (.CLK(clk), .D(d), .QN(to_slice));
  flat_slow_edge_slice u_slice_0 (.clk(clk), .ring_clk(ring_clk), .d(to_slice), .ring_d(ring_d), .q(from_slice), .ring_q(ring_from_slice));
  DFFHQNx1_ASAP7_75t_L take_reg (.CLK(clk), .D(from_slice), .QN(q));
endmodule
