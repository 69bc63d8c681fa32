// Vector lane. It runs the operations that its bank sends on the read operand
// bus one at a time against a register file in SRAM and a set of per-element
// accumulators, and returns every result on the write operand bus. An
// operation takes four cycles: register-file read, operand capture and
// multiply, execute, then register-file write and result push.
module lane
  import stack_pkg::*;
#(
  parameter int REDUCED = 0,
  parameter int CHECK_BITS = 0,
  localparam int RD_LINK_W = rd_link_w(REDUCED, CHECK_BITS),
  localparam int WR_LINK_W = wr_link_w(REDUCED, CHECK_BITS)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 rd_valid,
  input  logic [RD_LINK_W-1:0] rd_data,
  output logic                 rd_credit,

  output logic                 wr_valid,
  output logic [WR_LINK_W-1:0] wr_data,
  input  logic                 wr_credit,

  output logic                 lane_ready,
  input  logic                 bank_ready
);

  localparam int EW = elem_w(REDUCED);
  localparam int NE = elems(REDUCED);
  localparam int VW = vec_w(REDUCED);
  localparam int RW = reg_w(REDUCED);
  localparam int IW = id_w(REDUCED);
  localparam int RD_W = rd_w(REDUCED);
  localparam int WR_W = wr_w(REDUCED);
  localparam int WR_PAYLOAD_W = wr_payload_w(REDUCED, CHECK_BITS);
  localparam int RD_DEPTH = rd_depth(REDUCED);
  localparam int WR_DEPTH = wr_depth(REDUCED);
  localparam int ACC_W = 2 * EW + 8;
  localparam int SH_W = $clog2(EW);
  localparam int CREDIT_W = $clog2(WR_DEPTH + 1);

  // Flops that drive a bond port are cleared as soon as the reset asserts.
  // Every other flop takes the clear at a clock edge, so that a reset never
  // moves the register file's inputs between edges.
  logic rst_sync_n;
  logic clear_n;

  reset_sync u_reset (.clk(clk), .rst_n(rst_n), .rst_sync_n(rst_sync_n), .clear_n(clear_n));

  // bond registers
  logic                 rd_valid_q;
  logic [RD_LINK_W-1:0] rd_data_q;
  logic                 wr_credit_q;
  logic                 bank_ready_q;
  logic                 ready;
  logic                 link_up;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      rd_valid_q <= 1'b0;
      wr_credit_q <= 1'b0;
      bank_ready_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
      wr_credit_q <= wr_credit;
      bank_ready_q <= bank_ready;
    end
  end

  // Every ready port gets a flop of its own. Without keep, Yosys merges
  // ready flops with the same input into one that drives several ports.
  (* keep *)
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) lane_ready <= 1'b0;
    else lane_ready <= clear_n;
  end

  // internal copy of lane_ready
  always_ff @(posedge clk) ready <= clear_n;

  always_ff @(posedge clk) rd_data_q <= rd_data;

  assign link_up = ready && bank_ready_q;

  // receive check
  logic [RD_W-1:0] rd_word;
  logic            rd_bad;

  if (CHECK_BITS != 0) begin : g_rd_check
    secded_dec #(.K(RD_W)) u_dec (
      .code(rd_data_q), .data(rd_word), .corrected(), .uncorrectable(rd_bad)
    );
  end else begin : g_rd_plain
    assign rd_word = rd_data_q;
    assign rd_bad = 1'b0;
  end

  // operation queue
  logic            op_pop;
  logic [RD_W:0]   op_head;
  logic            op_empty;

  fifo #(.WIDTH(RD_W + 1), .DEPTH(RD_DEPTH)) u_op_queue (
    .clk(clk), .clear_n(clear_n), .flush(!bank_ready_q),
    .push(rd_valid_q), .push_data({rd_bad, rd_word}),
    .pop(op_pop), .head(op_head), .empty(op_empty), .full(), .count()
  );

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) rd_credit <= 1'b0;
    else rd_credit <= op_pop && link_up;
  end

  // execute sequence
  typedef enum logic [1:0] {IDLE, CAPTURE, EXECUTE, RETIRE} state_t;

  state_t          state;
  logic [3:0]      op_q;
  logic [RW-1:0]   rd_q;
  logic [IW-1:0]   id_q;
  logic [VW-1:0]   a_q;
  logic [VW-1:0]   b_q;
  logic [VW-1:0]   result_q;
  logic            bad_q;
  logic            writes_q;
  logic [VW-1:0]   rf_rdata;
  logic            result_push;
  logic            result_full;

  assign op_pop = state == IDLE && link_up && !op_empty && !result_full;

  always_ff @(posedge clk) begin
    if (!clear_n || !link_up) state <= IDLE;
    else begin
      case (state)
        IDLE:    if (op_pop) state <= CAPTURE;
        CAPTURE: state <= EXECUTE;
        EXECUTE: state <= RETIRE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (op_pop) begin
      op_q  <= op_head[3:0];
      rd_q  <= op_head[4 +: RW];
      id_q  <= op_head[4 + 2*RW +: IW];
      a_q   <= op_head[4 + 2*RW + IW +: VW];
      bad_q <= op_head[RD_W];
    end
    if (state == CAPTURE) b_q <= rf_rdata;
  end

  // element ALU
  localparam logic signed [ACC_W-1:0] SAT_MAX = ACC_W'((1 <<< (EW - 1)) - 1);
  localparam logic signed [ACC_W-1:0] SAT_MIN = -ACC_W'(1 <<< (EW - 1));

  logic [VW-1:0] result;
  logic          acc_load;

  assign acc_load = state == EXECUTE && !bad_q && (op_q == OP_MAC || op_q == OP_SETACC);

  for (genvar e = 0; e < NE; e++) begin : g_elem
    logic signed [EW-1:0]    a;
    logic signed [EW-1:0]    b;
    logic signed [2*EW-1:0]  product;
    logic signed [ACC_W-1:0] sum;
    logic [SH_W-1:0]         shift;
    logic [EW-1:0]           value;
    logic signed [ACC_W-1:0] acc;
    logic signed [ACC_W-1:0] acc_next;

    assign a = a_q[e*EW +: EW];
    assign b = b_q[e*EW +: EW];
    assign shift = a_q[e*EW +: SH_W];
    // The multiplier takes its register operand straight from the SRAM, not
    // from b_q. Fed from the same flops as the element adder, it kept the SAT
    // sweep in ABC (&fraig -x) of the stock synthesis busy for over 15 minutes.
    always_ff @(posedge clk) begin
      if (state == CAPTURE) product <= a * $signed(rf_rdata[e*EW +: EW]);
    end
    assign sum = acc + ACC_W'(product);

    always_comb begin
      acc_next = sum;
      case (op_q)
        OP_LOAD:   value = a;
        OP_STORE:  value = b;
        OP_ADD:    value = b + a;
        OP_SUB:    value = b - a;
        OP_AND:    value = b & a;
        OP_OR:     value = b | a;
        OP_XOR:    value = b ^ a;
        OP_SHL:    value = b << shift;
        OP_SHR:    value = b >> shift;
        OP_SRA:    value = b >>> shift;
        OP_MUL:    value = product[EW-1:0];
        OP_MULH:   value = product[2*EW-1:EW];
        OP_MAC: begin
          if (sum > SAT_MAX) value = SAT_MAX[EW-1:0];
          else if (sum < SAT_MIN) value = SAT_MIN[EW-1:0];
          else value = sum[EW-1:0];
        end
        OP_MIN:    value = (b < a) ? b : a;
        OP_MAX:    value = (b > a) ? b : a;
        default: begin
          value = a;
          acc_next = ACC_W'(a);
        end
      endcase
    end

    assign result[e*EW +: EW] = value;

    always_ff @(posedge clk) begin
      if (!clear_n) acc <= '0;
      else if (acc_load) acc <= acc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      result_q <= result;
      writes_q <= !bad_q && op_q != OP_STORE && op_q != OP_SETACC;
    end
  end

  // register file
  logic rf_read;
  logic rf_write;

  assign rf_read = op_pop;
  assign rf_write = state == RETIRE && link_up && writes_q;

  sram_1rw #(
    .WIDTH(VW),
    .ADDR_W(RW),
    .MACRO_BITS(REDUCED != 0 ? 21 : 32)
  ) u_rf (
    .clk(clk),
    .ce(rf_read || rf_write),
    .we(rf_write),
    .addr(rf_write ? rd_q : op_head[4 + RW +: RW]),
    .wdata(result_q),
    .rdata(rf_rdata)
  );

  // result queue and send
  logic [WR_W:0] result_head;
  logic          result_empty;
  logic          result_send;
  logic [CREDIT_W-1:0] credits;

  assign result_push = state == RETIRE && link_up;

  fifo #(.WIDTH(WR_W + 1), .DEPTH(2)) u_result_queue (
    .clk(clk), .clear_n(clear_n), .flush(!link_up),
    .push(result_push), .push_data({bad_q, result_q, id_q}),
    .pop(result_send), .head(result_head), .empty(result_empty),
    .full(result_full), .count()
  );

  assign result_send = link_up && !result_empty && credits != '0;

  always_ff @(posedge clk) begin
    if (!clear_n || !link_up) credits <= CREDIT_W'(WR_DEPTH);
    else credits <= credits + CREDIT_W'(wr_credit_q) - CREDIT_W'(result_send);
  end

  logic [WR_LINK_W-1:0] wr_code;

  // The poison flag goes inside the code word with the id and result, so that
  // a flip on the bond is corrected or detected like any other bit.
  if (CHECK_BITS != 0) begin : g_wr_check
    secded_enc #(.K(WR_PAYLOAD_W)) u_enc (.data(result_head), .code(wr_code));
  end else begin : g_wr_plain
    assign wr_code = result_head[WR_W-1:0];
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) wr_valid <= 1'b0;
    else wr_valid <= result_send;
  end

  always_ff @(posedge clk) begin
    if (result_send) wr_data <= wr_code;
  end

endmodule
