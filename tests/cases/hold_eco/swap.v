// Threshold voltage swap cases on one LVT clock buffer. ff_a (LVT) launches
// through the LVT u_buf to ff_b. d_tight reaches ff_t through the LVT
// u_tight, d_two reaches ff_g through u_first (LVT) and u_second (SLVT), and
// the LVT ff_c samples d_bond. The other flops are RVT, the output buffers LVT.
module swap (input clk, input d_in, input d_tight, input d_two, input d_bond,
            output q_b, output q_t, output q_g, output q_c);
  wire clk_tree, a_q, buf_y, b_q, tight_y, t_q, first_y, second_y, g_q, c_q;
  BUFx2_ASAP7_75t_L u_clk (.A(clk), .Y(clk_tree));
  DFFHQNx1_ASAP7_75t_L ff_a (.CLK(clk_tree), .D(d_in), .QN(a_q));
  BUFx2_ASAP7_75t_L u_buf (.A(a_q), .Y(buf_y));
  DFFHQNx1_ASAP7_75t_R ff_b (.CLK(clk_tree), .D(buf_y), .QN(b_q));
  BUFx2_ASAP7_75t_L u_b (.A(b_q), .Y(q_b));
  BUFx2_ASAP7_75t_L u_tight (.A(d_tight), .Y(tight_y));
  DFFHQNx1_ASAP7_75t_R ff_t (.CLK(clk_tree), .D(tight_y), .QN(t_q));
  BUFx2_ASAP7_75t_L u_t (.A(t_q), .Y(q_t));
  BUFx2_ASAP7_75t_L u_first (.A(d_two), .Y(first_y));
  HB1xp67_ASAP7_75t_SL u_second (.A(first_y), .Y(second_y));
  DFFHQNx1_ASAP7_75t_R ff_g (.CLK(clk_tree), .D(second_y), .QN(g_q));
  BUFx2_ASAP7_75t_L u_g (.A(g_q), .Y(q_g));
  DFFHQNx1_ASAP7_75t_L ff_c (.CLK(clk_tree), .D(d_bond), .QN(c_q));
  BUFx2_ASAP7_75t_L u_c (.A(c_q), .Y(q_c));
endmodule
