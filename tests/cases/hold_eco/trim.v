// Hold buffers named as repair_timing names them (holdN) on paths of one
// buffered clock. ff_a reaches ff_b through six of them. hold7 feeds hold8
// towards q_d and a branch towards q_e. hold9 and hold14 are single buffers
// towards q_g and q_k. hold11 drives the port q_h and u_n, hold15 the port q_m
// alone, and hold12 and hold13 are inverters.
module trim (input clk, input d_in, output q_d, output q_e, output q_g, output q_h, output q_i,
             output q_k, output q_m, output q_n);
  wire clk_tree, a_q, h1, h2, h3, h4, h5, h6, c_q, h7, h8, f_q, h9, h_q, h10, h12, h14;
  BUFx2_ASAP7_75t_R u_clk (.A(clk), .Y(clk_tree));

  DFFHQNx1_ASAP7_75t_R ff_a (.CLK(clk_tree), .D(d_in), .QN(a_q));
  BUFx2_ASAP7_75t_R hold1 (.A(a_q), .Y(h1));
  BUFx2_ASAP7_75t_R hold2 (.A(h1), .Y(h2));
  BUFx2_ASAP7_75t_R hold3 (.A(h2), .Y(h3));
  BUFx2_ASAP7_75t_R hold4 (.A(h3), .Y(h4));
  BUFx2_ASAP7_75t_R hold5 (.A(h4), .Y(h5));
  BUFx2_ASAP7_75t_R hold6 (.A(h5), .Y(h6));
  DFFHQNx1_ASAP7_75t_R ff_b (.CLK(clk_tree), .D(h6), .QN());

  DFFHQNx1_ASAP7_75t_R ff_c (.CLK(clk_tree), .D(d_in), .QN(c_q));
  BUFx2_ASAP7_75t_R hold7 (.A(c_q), .Y(h7));
  BUFx2_ASAP7_75t_R hold8 (.A(h7), .Y(h8));
  BUFx2_ASAP7_75t_R u_d (.A(h8), .Y(q_d));
  BUFx2_ASAP7_75t_R u_e (.A(h7), .Y(q_e));

  DFFHQNx1_ASAP7_75t_R ff_f (.CLK(clk_tree), .D(d_in), .QN(f_q));
  BUFx2_ASAP7_75t_R hold9 (.A(f_q), .Y(h9));
  BUFx2_ASAP7_75t_R u_g (.A(h9), .Y(q_g));
  INVx1_ASAP7_75t_R hold12 (.A(f_q), .Y(h12));
  INVx1_ASAP7_75t_R hold13 (.A(h12), .Y(q_i));

  DFFHQNx1_ASAP7_75t_R ff_h (.CLK(clk_tree), .D(d_in), .QN(h_q));
  BUFx2_ASAP7_75t_R hold10 (.A(h_q), .Y(h10));
  BUFx2_ASAP7_75t_R hold11 (.A(h10), .Y(q_h));
  BUFx2_ASAP7_75t_R u_n (.A(q_h), .Y(q_n));
  BUFx2_ASAP7_75t_R hold15 (.A(h_q), .Y(q_m));
  HB4xp67_ASAP7_75t_R hold14 (.A(h_q), .Y(h14));
  BUFx2_ASAP7_75t_R u_k (.A(h14), .Y(q_k));
endmodule
