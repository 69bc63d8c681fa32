// FIFO held in a single-port RAM. Reads are issued ahead into a two-entry
// output buffer, and a write is taken only in a cycle without a read, so the
// push side sees a ready that depends on registered state alone.
module ram_queue #(
  parameter int WIDTH = 64,
  parameter int ADDR_W = 8,
  parameter int MACRO_BITS = 32
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [ADDR_W-1:0] wr_ptr;
  logic [ADDR_W-1:0] rd_ptr;
  logic [ADDR_W:0]   stored;
  logic              read_pending;
  logic              read_now;
  logic              write_now;
  logic [WIDTH-1:0]  ram_rdata;
  logic [1:0]        buffered;
  logic              buffer_empty;

  assign read_now = stored != '0 && (2'(buffered) + 2'(read_pending)) < 2'd2;
  assign push_ready = stored != (ADDR_W + 1)'(DEPTH) && !read_now;
  assign write_now = push && push_ready;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      stored <= '0;
      read_pending <= 1'b0;
    end else begin
      if (write_now) wr_ptr <= wr_ptr + 1'b1;
      if (read_now) rd_ptr <= rd_ptr + 1'b1;
      stored <= stored + (ADDR_W + 1)'(write_now) - (ADDR_W + 1)'(read_now);
      read_pending <= read_now;
    end
  end

  sram_1rw #(.WIDTH(WIDTH), .ADDR_W(ADDR_W), .MACRO_BITS(MACRO_BITS)) u_ram (
    .clk(clk),
    .ce(read_now || write_now),
    .we(write_now),
    .addr(read_now ? rd_ptr : wr_ptr),
    .wdata(push_data),
    .rdata(ram_rdata)
  );

  fifo #(.WIDTH(WIDTH), .DEPTH(2)) u_out (
    .clk(clk),
    .clear_n(clear_n),
    .flush(1'b0),
    .push(read_pending),
    .push_data(ram_rdata),
    .pop(pop),
    .head(head),
    .empty(buffer_empty),
    .full(),
    .count(buffered)
  );

  assign head_valid = !buffer_empty;

endmodule
