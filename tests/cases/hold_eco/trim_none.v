// The chain of trim.v with names that repair_timing gives other buffers, or
// that hold only in the middle
module trim_none (input clk, input d_in);
  wire clk_tree, a_q, n1, n2, n3, n4, n5, n6;
  BUFx2_ASAP7_75t_R u_clk (.A(clk), .Y(clk_tree));
  DFFHQNx1_ASAP7_75t_R ff_a (.CLK(clk_tree), .D(d_in), .QN(a_q));
  BUFx2_ASAP7_75t_R u_hold1 (.A(a_q), .Y(n1));
  BUFx2_ASAP7_75t_R xhold2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R place3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R rebuffer4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R split5 (.A(n4), .Y(n5));
  HB4xp67_ASAP7_75t_R u_hb6 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_R ff_b (.CLK(clk_tree), .D(n6), .QN());
endmodule
