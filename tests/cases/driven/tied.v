// Two lanes on one channel: lane 1 ties its open west channel 1 to its own tie outputs
module compute_die (clk, d2d_lane0_cmd, d2d_lane1_cmd, d2d_lsu0_resp);
  input clk;
  output [1:0] d2d_lane0_cmd;
  output [1:0] d2d_lane1_cmd;
  input [1:0] d2d_lsu0_resp;
  wire [1:0] cmd0;
  wire [1:0] cmd1;
  wire [1:0] hop;
  wire [1:0] lane1_west1_fwd_tie;

  lsu u_lsu (.clk(clk), .cmd0(cmd0), .cmd1(cmd1), .resp0(d2d_lsu0_resp));
  lane_ft u_lane0 (.clk(clk), .west0_fwd(cmd0), .west1_fwd(cmd1), .east0_fwd(hop), .bond_fwd(d2d_lane0_cmd),
    .west1_fwd_tie());
  lane_ft u_lane1 (.clk(clk), .west0_fwd(hop), .west1_fwd(lane1_west1_fwd_tie), .bond_fwd(d2d_lane1_cmd),
    .west1_fwd_tie(lane1_west1_fwd_tie));
endmodule
