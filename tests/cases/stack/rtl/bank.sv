// Memory bank. It takes commands from the LSU as flits, reads and writes a
// SECDED-protected store with one SRAM per vector element, and sends operand
// reads for lane operations to its lane, whose results come back on the
// write operand bus and are written to the store. One SRAM access is made
// a cycle, shared round-robin between LSU commands and lane write-backs. A
// command that touches the destination of a lane operation still in flight
// waits until that result has been written, so every bank behaves as if its
// commands ran one after another.
module bank
  import stack_pkg::*;
#(
  parameter int REDUCED = 0,
  parameter int CHECK_BITS = 0,
  localparam int F = flit_w(REDUCED),
  localparam int RD_LINK_W = rd_link_w(REDUCED, CHECK_BITS),
  localparam int WR_LINK_W = wr_link_w(REDUCED, CHECK_BITS)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cmd_valid,
  input  logic [F-1:0]         cmd_flit,
  output logic                 cmd_credit,
  output logic                 rsp_valid,
  output logic [F-1:0]         rsp_flit,
  input  logic                 rsp_credit,
  input  logic                 lsu_ready,
  output logic                 mem_ready,

  output logic                 rd_valid,
  output logic [RD_LINK_W-1:0] rd_data,
  input  logic                 rd_credit,
  input  logic                 wr_valid,
  input  logic [WR_LINK_W-1:0] wr_data,
  output logic                 wr_credit,
  input  logic                 lane_ready,
  output logic                 bank_ready
);

  localparam int EW = elem_w(REDUCED);
  localparam int NE = elems(REDUCED);
  localparam int VW = vec_w(REDUCED);
  localparam int AW = addr_w(REDUCED);
  localparam int RW = reg_w(REDUCED);
  localparam int IW = id_w(REDUCED);
  localparam int CW = code_w(REDUCED);
  localparam int IDS = 1 << IW;
  localparam int RD_W = rd_w(REDUCED);
  localparam int WR_W = wr_w(REDUCED);
  localparam int WR_PAYLOAD_W = wr_payload_w(REDUCED, CHECK_BITS);
  localparam int CMD_FLITS = cmd_max_flits(REDUCED);
  localparam int RSP_FLITS = rsp_flits(REDUCED, 1'b1);
  localparam int RSP_PKT_W = rsp_pkt_len(REDUCED, 1'b1);
  localparam int FIDX_W = $clog2(CMD_FLITS + 1);
  localparam int TAIL = 2 + IW + AW;
  localparam int RSP_QUEUE = REDUCED != 0 ? 2 : 8;
  localparam int RSP_CREDIT_W = $clog2(rsp_depth(REDUCED) + 1);
  localparam int RD_CREDIT_W = $clog2(rd_depth(REDUCED) + 1);

  // Flops that drive a bond port are cleared as soon as the reset asserts.
  // Every other flop takes the clear at a clock edge, so that a reset never
  // moves the store's inputs between edges.
  logic rst_sync_n;
  logic clear_n;

  reset_sync u_reset (.clk(clk), .rst_n(rst_n), .rst_sync_n(rst_sync_n), .clear_n(clear_n));

  // bond registers
  logic                 cmd_valid_q;
  logic [F-1:0]         cmd_flit_q;
  logic                 rsp_credit_q;
  logic                 lsu_ready_q;
  logic                 rd_credit_q;
  logic                 wr_valid_q;
  logic [WR_LINK_W-1:0] wr_data_q;
  logic                 lane_ready_q;
  logic                 ready;
  logic                 lsu_up;
  logic                 lane_up;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      cmd_valid_q <= 1'b0;
      rsp_credit_q <= 1'b0;
      lsu_ready_q <= 1'b0;
      rd_credit_q <= 1'b0;
      wr_valid_q <= 1'b0;
      lane_ready_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      rsp_credit_q <= rsp_credit;
      lsu_ready_q <= lsu_ready;
      rd_credit_q <= rd_credit;
      wr_valid_q <= wr_valid;
      lane_ready_q <= lane_ready;
    end
  end

  // one kept flop per ready port, as in the lane
  (* keep *)
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) mem_ready <= 1'b0;
    else mem_ready <= clear_n;
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) bank_ready <= 1'b0;
    else bank_ready <= clear_n;
  end

  // internal copy of both ready ports
  always_ff @(posedge clk) ready <= clear_n;

  always_ff @(posedge clk) begin
    cmd_flit_q <= cmd_flit;
    wr_data_q <= wr_data;
  end

  assign lsu_up = ready && lsu_ready_q;
  assign lane_up = ready && lane_ready_q;

  // command flits
  logic         cmd_pop;
  logic [F-1:0] cmd_head;
  logic         cmd_empty;

  fifo #(.WIDTH(F), .DEPTH(cmd_depth(REDUCED))) u_cmd_queue (
    .clk(clk), .clear_n(clear_n), .flush(!lsu_ready_q),
    .push(cmd_valid_q), .push_data(cmd_flit_q),
    .pop(cmd_pop), .head(cmd_head), .empty(cmd_empty), .full(), .count()
  );

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) cmd_credit <= 1'b0;
    else cmd_credit <= cmd_pop;
  end

  // command assembly
  logic [CMD_FLITS*F-1:0] packet;
  logic [FIDX_W-1:0]      gathered;
  logic [FIDX_W-1:0]      needed;
  logic [1:0]             first_kind;
  logic                   cmd_full;
  logic                   cmd_grant;

  assign cmd_pop = lsu_up && !cmd_full && !cmd_empty;
  assign first_kind = gathered == '0 ? cmd_head[1:0] : packet[1:0];

  always_comb begin
    case (first_kind)
      KIND_READ:  needed = FIDX_W'(cmd_flits(REDUCED, KIND_READ));
      KIND_WRITE: needed = FIDX_W'(cmd_flits(REDUCED, KIND_WRITE));
      KIND_OP:    needed = FIDX_W'(cmd_flits(REDUCED, KIND_OP));
      default:    needed = FIDX_W'(cmd_flits(REDUCED, KIND_INJECT));
    endcase
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      gathered <= '0;
      cmd_full <= 1'b0;
    end else if (!lsu_ready_q || cmd_grant) begin
      gathered <= '0;
      cmd_full <= 1'b0;
    end else if (cmd_pop) begin
      gathered <= gathered + 1'b1;
      cmd_full <= gathered + 1'b1 == needed;
    end
  end

  for (genvar i = 0; i < CMD_FLITS; i++) begin : g_packet
    always_ff @(posedge clk) begin
      if (cmd_pop && gathered == FIDX_W'(i)) packet[i*F +: F] <= cmd_head;
    end
  end

  logic [1:0]    cmd_kind;
  logic [IW-1:0] cmd_id;
  logic [AW-1:0] cmd_addr;
  logic [VW-1:0] cmd_wdata;
  logic [RW-1:0] cmd_flip0;
  logic [RW-1:0] cmd_flip1;
  logic [3:0]    cmd_op;
  logic [RW-1:0] cmd_rd;
  logic [RW-1:0] cmd_rs;
  logic [AW-1:0] cmd_dst;

  assign cmd_kind  = packet[1:0];
  assign cmd_id    = packet[2 +: IW];
  assign cmd_addr  = packet[2 + IW +: AW];
  assign cmd_wdata = packet[TAIL +: VW];
  assign cmd_flip0 = packet[TAIL + VW +: RW];
  assign cmd_flip1 = packet[TAIL + VW + RW +: RW];
  assign cmd_op    = packet[TAIL +: 4];
  assign cmd_rd    = packet[TAIL + 4 +: RW];
  assign cmd_rs    = packet[TAIL + 4 + RW +: RW];
  assign cmd_dst   = packet[TAIL + 4 + 2*RW +: AW];

  // write-back receive
  logic [WR_W-1:0] wr_word;
  logic            wr_bad;

  if (CHECK_BITS != 0) begin : g_wr_check
    logic [WR_PAYLOAD_W-1:0] payload;
    logic                    uncorrectable;

    secded_dec #(.K(WR_PAYLOAD_W)) u_dec (
      .code(wr_data_q), .data(payload), .corrected(), .uncorrectable(uncorrectable)
    );
    assign wr_word = payload[WR_W-1:0];
    assign wr_bad = uncorrectable || payload[WR_W];
  end else begin : g_wr_plain
    assign wr_word = wr_data_q;
    assign wr_bad = 1'b0;
  end

  logic          wb_pop;
  logic [WR_W:0] wb_head;
  logic          wb_empty;
  logic [IW-1:0] wb_id;
  logic [VW-1:0] wb_result;
  logic          wb_bad;

  fifo #(.WIDTH(WR_W + 1), .DEPTH(wr_depth(REDUCED))) u_wb_queue (
    .clk(clk), .clear_n(clear_n), .flush(!lane_ready_q),
    .push(wr_valid_q), .push_data({wr_bad, wr_word}),
    .pop(wb_pop), .head(wb_head), .empty(wb_empty), .full(), .count()
  );

  assign wb_id = wb_head[IW-1:0];
  assign wb_result = wb_head[IW +: VW];
  assign wb_bad = wb_head[WR_W];

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) wr_credit <= 1'b0;
    else wr_credit <= wb_pop && lane_up;
  end

  // lane operations in flight
  logic          pend_valid [IDS];
  logic [AW-1:0] pend_dst [IDS];
  logic [1:0]    pend_status [IDS];
  logic          hazard;

  always_comb begin
    hazard = 1'b0;
    for (int i = 0; i < IDS; i++)
      if (pend_valid[i] && pend_dst[i] == cmd_addr) hazard = 1'b1;
  end

  // pipeline stage after the SRAM access
  logic          pipe_valid;
  logic          pipe_read;
  logic          pipe_to_lane;
  logic [IW-1:0] pipe_id;
  logic [1:0]    pipe_status;
  logic          pipe_has_data;
  logic [VW-1:0] pipe_data;
  logic [3:0]    pipe_op;
  logic [RW-1:0] pipe_rd;
  logic [RW-1:0] pipe_rs;

  // arbitration
  logic [$clog2(RSP_QUEUE+1)-1:0] rsp_count;
  logic [1:0]    lane_count;
  logic          rsp_room;
  logic          lane_room;
  logic          wb_known;
  logic          wb_request;
  logic          cmd_request;
  logic          wb_grant;
  logic          last_wb;

  assign rsp_room = 32'(rsp_count) + 32'(pipe_valid && !pipe_to_lane) < RSP_QUEUE;
  assign lane_room = 32'(lane_count) + 32'(pipe_valid && pipe_to_lane) < 2;
  assign wb_known = pend_valid[wb_id];
  assign wb_request = !wb_empty && lsu_up && (rsp_room || !wb_known);
  assign cmd_request = cmd_full && lsu_up && !hazard &&
                       (cmd_kind == KIND_OP ? lane_up && lane_room : rsp_room);
  assign wb_grant = wb_request && (!cmd_request || !last_wb);
  assign cmd_grant = cmd_request && !wb_grant;
  assign wb_pop = wb_grant || (!wb_empty && !lsu_ready_q);

  always_ff @(posedge clk) begin
    if (!clear_n) last_wb <= 1'b0;
    else if (wb_grant || cmd_grant) last_wb <= wb_grant;
  end

  // SECDED store, one SRAM per element
  logic [VW-1:0]    store_wdata;
  logic [NE*CW-1:0] store_flip;
  logic [NE*CW-1:0] store_rdata;
  logic [VW-1:0]    read_data;
  logic [NE-1:0]    read_corrected;
  logic [NE-1:0]    read_bad;
  logic             store_ce;
  logic             store_we;
  logic [AW-1:0]    store_addr;

  assign store_wdata = wb_grant ? wb_result : cmd_wdata;
  assign store_we = (wb_grant && wb_known && !wb_bad) ||
                    (cmd_grant && (cmd_kind == KIND_WRITE || cmd_kind == KIND_INJECT));
  assign store_ce = store_we || (cmd_grant && (cmd_kind == KIND_READ || cmd_kind == KIND_OP));
  assign store_addr = wb_grant ? pend_dst[wb_id] : cmd_addr;

  always_comb begin
    store_flip = '0;
    if (!wb_grant && cmd_kind == KIND_INJECT)
      for (int p = 0; p < NE * CW; p++)
        store_flip[p] = RW'(p) == cmd_flip0 || RW'(p) == cmd_flip1;
  end

  for (genvar e = 0; e < NE; e++) begin : g_store
    logic [CW-1:0] code;

    secded_enc #(.K(EW)) u_enc (.data(store_wdata[e*EW +: EW]), .code(code));

    sram_1rw #(
      .WIDTH(CW),
      .ADDR_W(AW),
      .MACRO_BITS(REDUCED != 0 ? 21 : 32)
    ) u_ram (
      .clk(clk),
      .ce(store_ce),
      .we(store_we),
      .addr(store_addr),
      .wdata(code ^ store_flip[e*CW +: CW]),
      .rdata(store_rdata[e*CW +: CW])
    );

    secded_dec #(.K(EW)) u_dec (
      .code(store_rdata[e*CW +: CW]),
      .data(read_data[e*EW +: EW]),
      .corrected(read_corrected[e]),
      .uncorrectable(read_bad[e])
    );
  end

  logic [1:0] read_status;

  assign read_status = |read_bad ? ST_ERROR : |read_corrected ? ST_CORRECTED : ST_OK;

  always_ff @(posedge clk) begin
    if (!clear_n) pipe_valid <= 1'b0;
    else pipe_valid <= cmd_grant || (wb_grant && wb_known);
  end

  always_ff @(posedge clk) begin
    if (cmd_grant) begin
      pipe_read <= cmd_kind == KIND_READ || cmd_kind == KIND_OP;
      pipe_to_lane <= cmd_kind == KIND_OP;
      pipe_id <= cmd_id;
      pipe_status <= ST_OK;
      pipe_has_data <= cmd_kind == KIND_READ;
      pipe_op <= cmd_op;
      pipe_rd <= cmd_rd;
      pipe_rs <= cmd_rs;
    end else if (wb_grant) begin
      pipe_read <= 1'b0;
      pipe_to_lane <= 1'b0;
      pipe_id <= wb_id;
      pipe_status <= wb_bad ? ST_ERROR : pend_status[wb_id];
      pipe_has_data <= 1'b1;
      pipe_data <= wb_result;
    end
  end

  // pending table
  always_ff @(posedge clk) begin
    if (!clear_n || !lsu_ready_q || !lane_ready_q) begin
      for (int i = 0; i < IDS; i++) pend_valid[i] <= 1'b0;
    end else begin
      if (wb_grant) pend_valid[wb_id] <= 1'b0;
      if (cmd_grant && cmd_kind == KIND_OP) pend_valid[cmd_id] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_grant && cmd_kind == KIND_OP) pend_dst[cmd_id] <= cmd_dst;
    if (pipe_valid && pipe_to_lane) pend_status[pipe_id] <= read_status;
  end

  // responses to the LSU
  logic                   rsp_push;
  logic [RSP_PKT_W:0]     rsp_push_data;
  logic [RSP_PKT_W:0]     rsp_head;
  logic                   rsp_empty;
  logic                   rsp_send;
  logic                   rsp_last;
  logic [$clog2(RSP_FLITS+1)-1:0] rsp_index;
  logic [RSP_FLITS*F-1:0] rsp_packet;
  logic [RSP_CREDIT_W-1:0] rsp_credits;

  assign rsp_push = pipe_valid && !pipe_to_lane && lsu_up;
  assign rsp_push_data = {pipe_has_data, pipe_read ? read_data : pipe_data, pipe_id,
                          pipe_read ? read_status : pipe_status};

  fifo #(.WIDTH(RSP_PKT_W + 1), .DEPTH(RSP_QUEUE)) u_rsp_queue (
    .clk(clk), .clear_n(clear_n), .flush(!lsu_ready_q),
    .push(rsp_push), .push_data(rsp_push_data),
    .pop(rsp_send && rsp_last), .head(rsp_head), .empty(rsp_empty), .full(),
    .count(rsp_count)
  );

  always_comb begin
    rsp_packet = '0;
    rsp_packet[RSP_PKT_W-1:0] = rsp_head[RSP_PKT_W-1:0];
  end

  assign rsp_last = 32'(rsp_index) + 1 == (rsp_head[RSP_PKT_W] ? rsp_flits(REDUCED, 1'b1)
                                                               : rsp_flits(REDUCED, 1'b0));
  assign rsp_send = lsu_up && !rsp_empty && rsp_credits != '0;

  always_ff @(posedge clk) begin
    if (!clear_n || !lsu_up) begin
      rsp_index <= '0;
      rsp_credits <= RSP_CREDIT_W'(rsp_depth(REDUCED));
    end else begin
      if (rsp_send) rsp_index <= rsp_last ? '0 : rsp_index + 1'b1;
      rsp_credits <= rsp_credits + RSP_CREDIT_W'(rsp_credit_q) - RSP_CREDIT_W'(rsp_send);
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) rsp_valid <= 1'b0;
    else rsp_valid <= rsp_send;
  end

  always_ff @(posedge clk) begin
    if (rsp_send) rsp_flit <= rsp_packet[rsp_index*F +: F];
  end

  // operands to the lane
  logic            lane_push;
  logic [RD_W-1:0] lane_head;
  logic            lane_empty;
  logic            lane_send;
  logic [RD_CREDIT_W-1:0] rd_credits;
  logic [RD_LINK_W-1:0]   rd_code;

  assign lane_push = pipe_valid && pipe_to_lane && lane_up;

  fifo #(.WIDTH(RD_W), .DEPTH(2)) u_lane_queue (
    .clk(clk), .clear_n(clear_n), .flush(!lane_ready_q),
    .push(lane_push), .push_data({read_data, pipe_id, pipe_rs, pipe_rd, pipe_op}),
    .pop(lane_send), .head(lane_head), .empty(lane_empty), .full(), .count(lane_count)
  );

  assign lane_send = lane_up && !lane_empty && rd_credits != '0;

  if (CHECK_BITS != 0) begin : g_rd_check
    secded_enc #(.K(RD_W)) u_enc (.data(lane_head), .code(rd_code));
  end else begin : g_rd_plain
    assign rd_code = lane_head;
  end

  always_ff @(posedge clk) begin
    if (!clear_n || !lane_up) rd_credits <= RD_CREDIT_W'(rd_depth(REDUCED));
    else rd_credits <= rd_credits + RD_CREDIT_W'(rd_credit_q) - RD_CREDIT_W'(lane_send);
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) rd_valid <= 1'b0;
    else rd_valid <= lane_send;
  end

  always_ff @(posedge clk) begin
    if (lane_send) rd_data <= rd_code;
  end

endmodule
