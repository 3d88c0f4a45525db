// Clock tree with one register six buffers behind the others (bad input of the skew check)
module skew_late_branch (clk, d, q);
  input clk;
  input d;
  output [2:0] q;

  wire root;
  wire [5:0] late;

  BUFx4_ASAP7_75t_R root_buf (.A(clk), .Y(root));
  DFFHQNx1_ASAP7_75t_L early_0 (.CLK(root), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L early_1 (.CLK(root), .D(d), .QN(q[1]));
  BUFx2_ASAP7_75t_R late_buf_0 (.A(root), .Y(late[0]));
  BUFx2_ASAP7_75t_R late_buf_1 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_R late_buf_2 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R late_buf_3 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_R late_buf_4 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_R late_buf_5 (.A(late[4]), .Y(late[5]));
  DFFHQNx1_ASAP7_75t_L late_reg (.CLK(late[5]), .D(d), .QN(q[2]));
endmodule
