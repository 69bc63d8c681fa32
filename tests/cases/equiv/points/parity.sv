// SECDED overall parity, from the RTL encoder and as a netlist keeps it

module parity_rtl (
  input  logic        sel,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        flip,
  output logic        p
);
  logic [21:0] code;

  secded_enc #(.K(16)) u_enc (.data(sel ? a : b), .code(code));

  assign p = code[21] ^ flip;
endmodule

// Data bits 3, 6, 8, 9, 13 and 15 lie in three check bits each, so they
// cancel out of the overall parity.
module parity_netlist (
  input  logic        sel,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        flip,
  output logic        p
);
  logic [15:0] d;

  assign d = sel ? a : b;
  assign p = ^{d[0], d[1], d[2], d[4], d[5], d[7], d[10], d[11], d[12], d[14]} ^ flip;
endmodule

// Planted difference: bit 13 is kept once
module parity_planted (
  input  logic        sel,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        flip,
  output logic        p
);
  logic [15:0] d;

  assign d = sel ? a : b;
  assign p = ^{d[0], d[1], d[2], d[4], d[5], d[7], d[10], d[11], d[12], d[13], d[14]} ^ flip;
endmodule

module miter_equal (
  input  logic        sel,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        flip,
  output logic        differs
);
  logic p_rtl, p_netlist;

  parity_rtl u_rtl (.sel, .a, .b, .flip, .p(p_rtl));
  parity_netlist u_netlist (.sel, .a, .b, .flip, .p(p_netlist));

  assign differs = p_rtl ^ p_netlist;
endmodule

module miter_planted (
  input  logic        sel,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        flip,
  output logic        differs
);
  logic p_rtl, p_netlist;

  parity_rtl u_rtl (.sel, .a, .b, .flip, .p(p_rtl));
  parity_planted u_netlist (.sel, .a, .b, .flip, .p(p_netlist));

  assign differs = p_rtl ^ p_netlist;
endmodule
