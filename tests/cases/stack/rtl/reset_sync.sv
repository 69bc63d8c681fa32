// Asynchronous assert, two-flop synchronous release, and a clear that follows
// one cycle later and changes only at a clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n,
  output logic clear_n
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_sync_n <= stage;
    end
  end

  // The clear samples the synchronized reset, so its assertion reaches the
  // logic only at a clock edge and never moves an SRAM input in mid-cycle.
  always_ff @(posedge clk) clear_n <= rst_sync_n;

endmodule
