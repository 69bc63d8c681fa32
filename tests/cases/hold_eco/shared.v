// ff_a reaches ff_b and ff_e through one AND gate, whose other input d_slow
// leaves both flops little setup slack. The clock passes one buffer.
module shared (input clk, input d_in, input d_slow, output q_b, output q_e);
  wire clk_tree, a_q, g_y, b_q, e_q;
  BUFx2_ASAP7_75t_R u_clk (.A(clk), .Y(clk_tree));
  DFFHQNx1_ASAP7_75t_R ff_a (.CLK(clk_tree), .D(d_in), .QN(a_q));
  AND2x2_ASAP7_75t_R u_g (.A(a_q), .B(d_slow), .Y(g_y));
  DFFHQNx1_ASAP7_75t_R ff_b (.CLK(clk_tree), .D(g_y), .QN(b_q));
  DFFHQNx1_ASAP7_75t_R ff_e (.CLK(clk_tree), .D(g_y), .QN(e_q));
  BUFx2_ASAP7_75t_R u_b (.A(b_q), .Y(q_b));
  BUFx2_ASAP7_75t_R u_e (.A(e_q), .Y(q_e));
endmodule
