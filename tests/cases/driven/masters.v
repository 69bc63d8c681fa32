// Port headers of the partitions in the driven-input cases
module lsu (input clk, output [1:0] cmd0, output [1:0] cmd1, input [1:0] resp0);
endmodule

module lane_ft (input clk, input [1:0] west0_fwd, input [1:0] west1_fwd, output [1:0] east0_fwd,
  output [1:0] bond_fwd, output [1:0] west1_fwd_tie, output [1:0] west0_ret);
endmodule
