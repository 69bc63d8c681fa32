// Feedthrough buffers next to ports, and the cases where no port buffer
// belongs: a repair buffer already at the port, a port net with a second
// load, and a buffer named close to u_ft_N
module ports (input a_in, output a_y, input b_a, output b_out, input c_a, output c_out,
              input d_in, output d_y, output d_side, input e_in, output e_out,
              input f_in, output f_out, input g_in, output g_out);
  wire a_n, b_n, c_n, c_repair, d_n;

  BUFx2_ASAP7_75t_R u_ft_0 (.A(a_in), .Y(a_n));
  INVx1_ASAP7_75t_R u_a_out (.A(a_n), .Y(a_y));

  INVx1_ASAP7_75t_R u_b_in (.A(b_a), .Y(b_n));
  BUFx2_ASAP7_75t_R u_ft_1 (.A(b_n), .Y(b_out));

  INVx1_ASAP7_75t_R u_c_in (.A(c_a), .Y(c_n));
  BUFx2_ASAP7_75t_R u_ft_2 (.A(c_n), .Y(c_repair));
  BUFx2_ASAP7_75t_L output7 (.A(c_repair), .Y(c_out));

  BUFx2_ASAP7_75t_R u_ft_3 (.A(d_in), .Y(d_n));
  INVx1_ASAP7_75t_R u_d_out (.A(d_n), .Y(d_y));
  INVx1_ASAP7_75t_R u_d_side (.A(d_in), .Y(d_side));

  BUFx2_ASAP7_75t_R u_ft_5a (.A(e_in), .Y(e_out));

  BUFx2_ASAP7_75t_R u_ft_14 (.A(f_in), .Y(f_out));

  BUFx2_ASAP7_75t_R u_ft_20 (.A(g_in), .Y(g_out));
endmodule
