// Ports whose only cell stands far from the pin or near it: buffers, a
// pass-through buffer beside its input, a hold-style buffer, and a flop, gates
// and an inverter that must not count as buffers
module reach (input clk, input far_in, input near_in, input diag_in, input short_in, input flop_in,
              input gate_in, input two_in, input pass_in, output pass_out, output far_out,
              output diag_out, output hb_out, output gate_out, output inv_out);
  wire clk_tree, far_n, near_n, diag_n, short_n, flop_q, gate_n, two_a, two_b, two_y;
  BUFx2_ASAP7_75t_R u_clk (.A(clk), .Y(clk_tree));

  BUFx2_ASAP7_75t_R u_far_in (.A(far_in), .Y(far_n));
  BUFx2_ASAP7_75t_R u_near_in (.A(near_in), .Y(near_n));
  BUFx2_ASAP7_75t_R u_diag_in (.A(diag_in), .Y(diag_n));
  BUFx2_ASAP7_75t_R u_short_in (.A(short_in), .Y(short_n));
  DFFHQNx1_ASAP7_75t_R ff_flop (.CLK(clk_tree), .D(flop_in), .QN(flop_q));
  AND2x2_ASAP7_75t_R u_gate_in (.A(gate_in), .B(far_n), .Y(gate_n));
  BUFx2_ASAP7_75t_R u_two_a (.A(two_in), .Y(two_a));
  BUFx2_ASAP7_75t_R u_two_b (.A(two_in), .Y(two_b));
  AND2x2_ASAP7_75t_R u_sink (.A(two_a), .B(two_b), .Y(two_y));

  BUFx2_ASAP7_75t_R u_pass (.A(pass_in), .Y(pass_out));

  BUFx2_ASAP7_75t_R u_far_out (.A(near_n), .Y(far_out));
  BUFx2_ASAP7_75t_R u_diag_out (.A(diag_n), .Y(diag_out));
  HB1xp67_ASAP7_75t_R u_hb_out (.A(short_n), .Y(hb_out));
  AND2x2_ASAP7_75t_R u_gate_out (.A(gate_n), .B(two_y), .Y(gate_out));
  INVx1_ASAP7_75t_R u_inv_out (.A(flop_q), .Y(inv_out));
endmodule
