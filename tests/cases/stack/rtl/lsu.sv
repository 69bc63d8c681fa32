// Load-store unit. Host commands are queued in SRAM and dispatched in order
// to a link per bank, each command taking a free id in that bank's table of
// outstanding commands; the bank answers by id and the LSU returns the host's
// tag. When a bank's link goes down, every command outstanding on it is
// answered ABORT, while commands still in the queue wait for the link.
module lsu
  import stack_pkg::*;
#(
  parameter int NUM_LANES = 4,
  parameter int REDUCED = 0,
  localparam int F = flit_w(REDUCED),
  localparam int CMD_W = host_cmd_w(REDUCED),
  localparam int RSP_W = host_rsp_w(REDUCED)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   host_cmd_valid,
  output logic                   host_cmd_ready,
  input  logic [CMD_W-1:0]       host_cmd_data,
  output logic                   host_rsp_valid,
  input  logic                   host_rsp_ready,
  output logic [RSP_W-1:0]       host_rsp_data,

  output logic [NUM_LANES-1:0]   cmd_valid,
  output logic [NUM_LANES*F-1:0] cmd_flit,
  input  logic [NUM_LANES-1:0]   cmd_credit,
  input  logic [NUM_LANES-1:0]   rsp_valid,
  input  logic [NUM_LANES*F-1:0] rsp_flit,
  output logic [NUM_LANES-1:0]   rsp_credit,
  output logic [NUM_LANES-1:0]   lsu_ready,
  input  logic [NUM_LANES-1:0]   mem_ready
);

  localparam int N = NUM_LANES;
  localparam int VW = vec_w(REDUCED);
  localparam int AW = addr_w(REDUCED);
  localparam int RW = reg_w(REDUCED);
  localparam int IW = id_w(REDUCED);
  localparam int IDS = 1 << IW;
  localparam int CMD_FLITS = cmd_max_flits(REDUCED);
  localparam int RSP_FLITS = rsp_flits(REDUCED, 1'b1);
  localparam int CMD_FIDX_W = $clog2(CMD_FLITS + 1);
  localparam int RSP_FIDX_W = $clog2(RSP_FLITS + 1);
  localparam int TAIL = 2 + IW + AW;
  localparam int CREDIT_W = $clog2(cmd_depth(REDUCED) + 1);
  localparam int SOURCE_W = $clog2(N + 1);

  // host command fields
  localparam int O_BANK = 2;
  localparam int O_TAG = O_BANK + BANK_W;
  localparam int O_ADDR = O_TAG + TAG_W;
  localparam int O_OP = O_ADDR + AW;
  localparam int O_RD = O_OP + OP_W;
  localparam int O_RS = O_RD + RW;
  localparam int O_DST = O_RS + RW;
  localparam int O_DATA = O_DST + AW;

  // Flops that drive a bond or host output are cleared as soon as the reset
  // asserts. Every other flop takes the clear at a clock edge, so that a reset
  // never moves the command queue's SRAM inputs between edges.
  logic rst_sync_n;
  logic clear_n;
  logic active;
  logic ready;

  reset_sync u_reset (.clk(clk), .rst_n(rst_n), .rst_sync_n(rst_sync_n), .clear_n(clear_n));

  // bond registers
  logic [N-1:0]   cmd_credit_q;
  logic [N-1:0]   rsp_valid_q;
  logic [N*F-1:0] rsp_flit_q;
  logic [N-1:0]   mem_ready_q;
  logic [N-1:0]   up;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      cmd_credit_q <= '0;
      rsp_valid_q <= '0;
      mem_ready_q <= '0;
    end else begin
      cmd_credit_q <= cmd_credit;
      rsp_valid_q <= rsp_valid;
      mem_ready_q <= mem_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) active <= 1'b0;
    else active <= clear_n;
  end

  // one kept flop per ready port, as in the lane
  for (genvar b = 0; b < N; b++) begin : g_ready
    (* keep *)
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) lsu_ready[b] <= 1'b0;
      else lsu_ready[b] <= clear_n;
    end
  end

  // internal copy of active and the ready ports
  always_ff @(posedge clk) ready <= clear_n;

  always_ff @(posedge clk) rsp_flit_q <= rsp_flit;

  assign up = {N{ready}} & mem_ready_q;

  // command queue
  logic             queue_ready;
  logic             queue_pop;
  logic             head_valid;
  logic [CMD_W-1:0] head;

  assign host_cmd_ready = active && queue_ready;

  ram_queue #(
    .WIDTH(CMD_W),
    .ADDR_W(AW),
    .MACRO_BITS(REDUCED != 0 ? 21 : 32)
  ) u_queue (
    .clk(clk), .clear_n(clear_n),
    .push(host_cmd_valid && ready && queue_ready), .push_data(host_cmd_data), .push_ready(queue_ready),
    .pop(queue_pop), .head_valid(head_valid), .head(head)
  );

  logic [1:0]        head_kind;
  logic [BANK_W-1:0] head_bank;
  logic [TAG_W-1:0]  head_tag;
  logic [CMD_FLITS*F-1:0] head_packet;
  logic [CMD_FIDX_W-1:0]  head_flits;

  assign head_kind = head[1:0];
  assign head_bank = head[O_BANK +: BANK_W];
  assign head_tag = head[O_TAG +: TAG_W];

  always_comb begin
    head_packet = '0;
    head_packet[1:0] = head_kind;
    head_packet[2 + IW +: AW] = head[O_ADDR +: AW];
    if (head_kind == KIND_OP) begin
      head_packet[TAIL +: OP_W] = head[O_OP +: OP_W];
      head_packet[TAIL + OP_W +: RW] = head[O_RD +: RW];
      head_packet[TAIL + OP_W + RW +: RW] = head[O_RS +: RW];
      head_packet[TAIL + OP_W + 2*RW +: AW] = head[O_DST +: AW];
    end else if (head_kind != KIND_READ) begin
      head_packet[TAIL +: VW] = head[O_DATA +: VW];
      head_packet[TAIL + VW +: RW] = head[O_RD +: RW];
      head_packet[TAIL + VW + RW +: RW] = head[O_RS +: RW];
    end
    case (head_kind)
      KIND_READ:  head_flits = CMD_FIDX_W'(cmd_flits(REDUCED, KIND_READ));
      KIND_WRITE: head_flits = CMD_FIDX_W'(cmd_flits(REDUCED, KIND_WRITE));
      KIND_OP:    head_flits = CMD_FIDX_W'(cmd_flits(REDUCED, KIND_OP));
      default:    head_flits = CMD_FIDX_W'(cmd_flits(REDUCED, KIND_INJECT));
    endcase
  end

  // outstanding commands, per bank and id
  logic             entry_valid [N][IDS];
  logic             entry_abort [N][IDS];
  logic             entry_data  [N][IDS];
  logic [TAG_W-1:0] entry_tag   [N][IDS];

  logic [N-1:0]  stage_valid;
  logic [N-1:0]  free_any;
  logic [IW-1:0] free_id [N];
  logic [N-1:0]  abort_any;
  logic [IW-1:0] abort_id [N];

  always_comb begin
    for (int b = 0; b < N; b++) begin
      free_any[b] = 1'b0;
      free_id[b] = '0;
      abort_any[b] = 1'b0;
      abort_id[b] = '0;
      for (int i = IDS - 1; i >= 0; i--) begin
        if (!entry_valid[b][i]) begin
          free_any[b] = 1'b1;
          free_id[b] = IW'(i);
        end
        if (entry_abort[b][i]) begin
          abort_any[b] = 1'b1;
          abort_id[b] = IW'(i);
        end
      end
    end
  end

  // dispatch
  logic         bad_bank;
  logic [N-1:0] dispatch;
  logic         local_valid;
  logic [TAG_W-1:0] local_tag;
  logic         local_take;

  assign bad_bank = 32'(head_bank) >= N;

  always_comb begin
    for (int b = 0; b < N; b++)
      dispatch[b] = head_valid && !bad_bank && 32'(head_bank) == b && up[b] &&
                    !stage_valid[b] && free_any[b];
  end

  assign local_take = head_valid && bad_bank && !local_valid;
  assign queue_pop = |dispatch || local_take;

  // links to the banks
  logic [CMD_FLITS*F-1:0] stage_packet [N];
  logic [CMD_FIDX_W-1:0]  stage_flits  [N];
  logic [CMD_FIDX_W-1:0]  stage_index  [N];
  logic [CREDIT_W-1:0]    credits      [N];
  logic [N-1:0]           send;

  for (genvar b = 0; b < N; b++) begin : g_tx
    assign send[b] = up[b] && stage_valid[b] && credits[b] != '0;

    always_ff @(posedge clk) begin
      if (!clear_n || !up[b]) begin
        stage_valid[b] <= 1'b0;
        stage_index[b] <= '0;
        credits[b] <= CREDIT_W'(cmd_depth(REDUCED));
      end else begin
        if (dispatch[b]) begin
          stage_valid[b] <= 1'b1;
          stage_index[b] <= '0;
        end else if (send[b]) begin
          stage_index[b] <= stage_index[b] + 1'b1;
          if (stage_index[b] + 1'b1 == stage_flits[b]) stage_valid[b] <= 1'b0;
        end
        credits[b] <= credits[b] + CREDIT_W'(cmd_credit_q[b]) - CREDIT_W'(send[b]);
      end
    end

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) cmd_valid[b] <= 1'b0;
      else cmd_valid[b] <= send[b];
    end

    always_ff @(posedge clk) begin
      if (dispatch[b]) begin
        stage_packet[b] <= head_packet | (CMD_FLITS*F)'(free_id[b]) << 2;
        stage_flits[b] <= head_flits;
      end
      if (send[b]) cmd_flit[b*F +: F] <= stage_packet[b][stage_index[b]*F +: F];
    end
  end

  // responses from the banks
  logic [N-1:0]   rx_pop;
  logic [N*F-1:0] rx_head;
  logic [N-1:0]   rx_empty;
  logic [N-1:0]   rsp_done;
  logic [RSP_FLITS*F-1:0] rsp_packet [N];
  logic [RSP_FIDX_W-1:0]  rsp_index  [N];
  logic [N-1:0]   rsp_take;

  for (genvar b = 0; b < N; b++) begin : g_rx
    logic [IW-1:0]         first_id;
    logic [RSP_FIDX_W-1:0] needed;

    fifo #(.WIDTH(F), .DEPTH(rsp_depth(REDUCED))) u_rx (
      .clk(clk), .clear_n(clear_n), .flush(!mem_ready_q[b]),
      .push(rsp_valid_q[b]), .push_data(rsp_flit_q[b*F +: F]),
      .pop(rx_pop[b]), .head(rx_head[b*F +: F]), .empty(rx_empty[b]), .full(), .count()
    );

    assign rx_pop[b] = up[b] && !rsp_done[b] && !rx_empty[b];
    assign first_id = rsp_index[b] == '0 ? rx_head[b*F + 2 +: IW] : rsp_packet[b][2 +: IW];
    assign needed = entry_data[b][first_id] ? RSP_FIDX_W'(rsp_flits(REDUCED, 1'b1))
                                            : RSP_FIDX_W'(rsp_flits(REDUCED, 1'b0));

    always_ff @(posedge clk) begin
      if (!clear_n || !up[b] || rsp_take[b]) begin
        rsp_index[b] <= '0;
        rsp_done[b] <= 1'b0;
      end else if (rx_pop[b]) begin
        rsp_index[b] <= rsp_index[b] + 1'b1;
        rsp_done[b] <= rsp_index[b] + 1'b1 == needed;
      end
    end

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) rsp_credit[b] <= 1'b0;
      else rsp_credit[b] <= rx_pop[b];
    end

    for (genvar i = 0; i < RSP_FLITS; i++) begin : g_packet
      always_ff @(posedge clk) begin
        if (rx_pop[b] && rsp_index[b] == RSP_FIDX_W'(i)) rsp_packet[b][i*F +: F] <= rx_head[b*F +: F];
      end
    end
  end

  // merge to the host, round-robin over banks and the local source
  logic [N:0]          request;
  logic                winner_found;
  logic [SOURCE_W-1:0] winner;
  logic [SOURCE_W-1:0] pointer;
  logic                load;

  always_comb begin
    for (int b = 0; b < N; b++) request[b] = abort_any[b] || (rsp_done[b] && up[b]);
    request[N] = local_valid;
  end

  always_comb begin
    int s;
    winner_found = 1'b0;
    winner = '0;
    for (int k = 0; k <= N; k++) begin
      s = (32'(pointer) + k) % (N + 1);
      if (!winner_found && request[s]) begin
        winner_found = 1'b1;
        winner = SOURCE_W'(s);
      end
    end
  end

  assign load = winner_found && (!host_rsp_valid || host_rsp_ready);

  always_comb begin
    for (int b = 0; b < N; b++) rsp_take[b] = load && 32'(winner) == b && !abort_any[b];
  end

  logic [RSP_W-1:0] merged;

  always_comb begin
    merged = '0;
    merged[TAG_W +: 2] = ST_ABORT;
    merged[TAG_W-1:0] = local_tag;
    for (int b = 0; b < N; b++) begin
      if (32'(winner) == b) begin
        if (abort_any[b]) begin
          merged[TAG_W-1:0] = entry_tag[b][abort_id[b]];
        end else begin
          merged[TAG_W-1:0] = entry_tag[b][rsp_packet[b][2 +: IW]];
          merged[TAG_W +: 2] = rsp_packet[b][1:0];
          if (entry_data[b][rsp_packet[b][2 +: IW]])
            merged[TAG_W + 2 +: VW] = rsp_packet[b][2 + IW +: VW];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) host_rsp_valid <= 1'b0;
    else if (load) host_rsp_valid <= 1'b1;
    else if (host_rsp_ready) host_rsp_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      pointer <= '0;
      local_valid <= 1'b0;
    end else begin
      if (load) pointer <= 32'(winner) == N ? '0 : winner + 1'b1;
      if (local_take) local_valid <= 1'b1;
      else if (load && 32'(winner) == N) local_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) host_rsp_data <= merged;
    if (local_take) local_tag <= head_tag;
  end

  // outstanding table updates
  logic retire [N][IDS];

  always_comb begin
    for (int b = 0; b < N; b++)
      for (int i = 0; i < IDS; i++)
        retire[b][i] = load && 32'(winner) == b &&
                       (abort_any[b] ? abort_id[b] == IW'(i) : rsp_packet[b][2 +: IW] == IW'(i));
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      for (int b = 0; b < N; b++)
        for (int i = 0; i < IDS; i++) begin
          entry_valid[b][i] <= 1'b0;
          entry_abort[b][i] <= 1'b0;
        end
    end else begin
      for (int b = 0; b < N; b++)
        for (int i = 0; i < IDS; i++) begin
          if (retire[b][i]) begin
            entry_valid[b][i] <= 1'b0;
            entry_abort[b][i] <= 1'b0;
          end else if (dispatch[b] && free_id[b] == IW'(i)) begin
            entry_valid[b][i] <= 1'b1;
          end else if (!up[b]) begin
            entry_abort[b][i] <= entry_valid[b][i];
          end
        end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < N; b++)
      if (dispatch[b]) begin
        entry_tag[b][free_id[b]] <= head_tag;
        entry_data[b][free_id[b]] <= head_kind == KIND_READ || head_kind == KIND_OP;
      end
  end

endmodule
