// Bond pad of the d2d stack, a bare pin
module d2d_bump (
  inout wire PAD
);
endmodule
