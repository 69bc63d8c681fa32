// Buffers between inverters, so that each one can be removed, and only
// the top-level u_ft_<number> names are feedthrough names
module names_sub (input a, output y);
  wire n0, n1;
  INVx1_ASAP7_75t_R u_in (.A(a), .Y(n0));
  BUFx2_ASAP7_75t_R u_ft_3 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_R u_out (.A(n1), .Y(y));
endmodule

module names (input [8:0] a, output [8:0] y);
  wire [8:0] n0, n1;
  INVx1_ASAP7_75t_R u_in_0 (.A(a[0]), .Y(n0[0]));
  INVx1_ASAP7_75t_R u_in_1 (.A(a[1]), .Y(n0[1]));
  INVx1_ASAP7_75t_R u_in_2 (.A(a[2]), .Y(n0[2]));
  INVx1_ASAP7_75t_R u_in_3 (.A(a[3]), .Y(n0[3]));
  INVx1_ASAP7_75t_R u_in_4 (.A(a[4]), .Y(n0[4]));
  INVx1_ASAP7_75t_R u_in_5 (.A(a[5]), .Y(n0[5]));
  INVx1_ASAP7_75t_R u_in_6 (.A(a[6]), .Y(n0[6]));
  INVx1_ASAP7_75t_R u_in_7 (.A(a[7]), .Y(n0[7]));

  BUFx2_ASAP7_75t_R u_ft_0 (.A(n0[0]), .Y(n1[0]));
  BUFx2_ASAP7_75t_R u_ft_1 (.A(n0[1]), .Y(n1[1]));
  BUFx2_ASAP7_75t_R u_ft_12 (.A(n0[2]), .Y(n1[2]));
  BUFx2_ASAP7_75t_R u_ftx (.A(n0[3]), .Y(n1[3]));
  BUFx2_ASAP7_75t_R u_ft_a (.A(n0[4]), .Y(n1[4]));
  BUFx2_ASAP7_75t_R u_ft_1a (.A(n0[5]), .Y(n1[5]));
  BUFx2_ASAP7_75t_R u_ft_ (.A(n0[6]), .Y(n1[6]));
  BUFx2_ASAP7_75t_R xu_ft_2 (.A(n0[7]), .Y(n1[7]));

  INVx1_ASAP7_75t_R u_out_0 (.A(n1[0]), .Y(y[0]));
  INVx1_ASAP7_75t_R u_out_1 (.A(n1[1]), .Y(y[1]));
  INVx1_ASAP7_75t_R u_out_2 (.A(n1[2]), .Y(y[2]));
  INVx1_ASAP7_75t_R u_out_3 (.A(n1[3]), .Y(y[3]));
  INVx1_ASAP7_75t_R u_out_4 (.A(n1[4]), .Y(y[4]));
  INVx1_ASAP7_75t_R u_out_5 (.A(n1[5]), .Y(y[5]));
  INVx1_ASAP7_75t_R u_out_6 (.A(n1[6]), .Y(y[6]));
  INVx1_ASAP7_75t_R u_out_7 (.A(n1[7]), .Y(y[7]));

  names_sub u_sub (.a(a[8]), .y(y[8]));
endmodule
