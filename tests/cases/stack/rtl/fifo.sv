// Flop FIFO with show-ahead head and synchronous clear and flush; DEPTH is a
// power of two
module fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int PTR_W = DEPTH > 1 ? $clog2(DEPTH) : 1,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               clear_n,
  input  logic               flush,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic               empty,
  output logic               full,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] rd_ptr;

  always_ff @(posedge clk) begin
    if (!clear_n || flush) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      if (push) wr_ptr <= (DEPTH > 1) ? wr_ptr + 1'b1 : '0;
      if (pop) rd_ptr <= (DEPTH > 1) ? rd_ptr + 1'b1 : '0;
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) store[wr_ptr] <= push_data;
  end

  assign head = store[rd_ptr];
  assign empty = count == '0;
  assign full = count == COUNT_W'(DEPTH);

endmodule
