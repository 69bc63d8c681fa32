// ff_a to ff_b is a direct flop-to-flop path, d_late reaches ff_d straight
// from a port, and ff_a also drives the port q_near. The clock passes one
// buffer, as after the clock tree.
module hold (input clk, input d_in, input d_late, output q_near, output q_b, output q_d);
  wire clk_tree, a_q, b_q, d_q;
  BUFx2_ASAP7_75t_R u_clk (.A(clk), .Y(clk_tree));
  DFFHQNx1_ASAP7_75t_R ff_a (.CLK(clk_tree), .D(d_in), .QN(a_q));
  DFFHQNx1_ASAP7_75t_R ff_b (.CLK(clk_tree), .D(a_q), .QN(b_q));
  DFFHQNx1_ASAP7_75t_R ff_d (.CLK(clk_tree), .D(d_late), .QN(d_q));
  BUFx2_ASAP7_75t_R u_near (.A(a_q), .Y(q_near));
  BUFx2_ASAP7_75t_R u_b (.A(b_q), .Y(q_b));
  BUFx2_ASAP7_75t_R u_d (.A(d_q), .Y(q_d));
endmodule
