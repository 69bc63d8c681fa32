// Self-checking testbench of the whole stack against stack_ref
module tb_stack
  import stack_pkg::*;
#(
  parameter int NUM_LANES = 4,
  parameter int REDUCED = 0,
  parameter int CHECK_BITS = 0,
  parameter int COMMANDS = 2000,
  parameter int PERIOD = 1000
);

  localparam int VW = vec_w(REDUCED);
  localparam int AW = addr_w(REDUCED);
  localparam int RW = reg_w(REDUCED);
  localparam int CW = code_w(REDUCED);
  localparam int LINE = elems(REDUCED) * CW;
  localparam int CMD_W = host_cmd_w(REDUCED);
  localparam int RSP_W = host_rsp_w(REDUCED);
  localparam int WINDOW = 16;
  localparam int MAX_OUTSTANDING = 40;

  localparam int O_BANK = 2;
  localparam int O_TAG = O_BANK + BANK_W;
  localparam int O_ADDR = O_TAG + TAG_W;
  localparam int O_OP = O_ADDR + AW;
  localparam int O_RD = O_OP + OP_W;
  localparam int O_RS = O_RD + RW;
  localparam int O_DST = O_RS + RW;
  localparam int O_DATA = O_DST + AW;

  // one source for both clocks
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic                 rst_core_n = 1'b0;
  logic                 rst_mem_n = 1'b0;
  logic                 host_cmd_valid = 1'b0;
  logic                 host_cmd_ready;
  logic [CMD_W-1:0]     host_cmd_data = '0;
  logic                 host_rsp_valid;
  logic                 host_rsp_ready = 1'b0;
  logic [RSP_W-1:0]     host_rsp_data;
  logic [NUM_LANES-1:0] flip_rd = '0;
  logic [NUM_LANES-1:0] flip_wr = '0;
  logic [NUM_LANES-1:0] flip_rd_twice = '0;
  logic [NUM_LANES-1:0] flip_wr_twice = '0;
  logic [NUM_LANES-1:0] held_flip_wr = '0;

  logic [NUM_LANES-1:0] rd_valid, rd_credit, wr_valid, wr_credit, lane_ready, bank_ready;
  logic [NUM_LANES-1:0] cmd_valid, cmd_credit, rsp_valid, rsp_credit, lsu_ready, mem_ready;

  stack #(.REDUCED(REDUCED), .CHECK_BITS(CHECK_BITS)) u_stack (
    .clk_core(clk), .rst_core_n(rst_core_n), .clk_mem(clk), .rst_mem_n(rst_mem_n),
    .host_cmd_valid(host_cmd_valid), .host_cmd_ready(host_cmd_ready), .host_cmd_data(host_cmd_data),
    .host_rsp_valid(host_rsp_valid), .host_rsp_ready(host_rsp_ready), .host_rsp_data(host_rsp_data),
    .flip_rd(flip_rd), .flip_wr(flip_wr | held_flip_wr), .flip_rd_twice(flip_rd_twice),
    .flip_wr_twice(flip_wr_twice),
    .mon_rd_valid(rd_valid), .mon_rd_credit(rd_credit), .mon_wr_valid(wr_valid),
    .mon_wr_credit(wr_credit), .mon_lane_ready(lane_ready), .mon_bank_ready(bank_ready),
    .mon_cmd_valid(cmd_valid), .mon_cmd_credit(cmd_credit), .mon_rsp_valid(rsp_valid),
    .mon_rsp_credit(rsp_credit), .mon_lsu_ready(lsu_ready), .mon_mem_ready(mem_ready)
  );

  stack_ref #(.NUM_LANES(NUM_LANES), .REDUCED(REDUCED)) u_ref ();

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // commands the host is waiting for, by tag
  bit               pending [256];
  bit               may_abort [256];
  bit               status_known [256];
  logic [1:0]       expected_status [256];
  bit               data_known [256];
  logic [VW-1:0]    expected_data [256];
  logic [CMD_W-1:0] issued [256];
  int               outstanding = 0;
  bit               trace = $test$plusargs("trace");

  // sequencer controls
  bit               traffic = 0;
  bit               ecc_traffic = 1;
  int               random_left = 0;
  logic [CMD_W-1:0] directed [64];
  int               directed_head = 0;
  int               directed_tail = 0;
  int               next_tag = 0;
  int               accepted = 0;
  int               responses = 0;
  int               status_seen [4];
  bit               after_release = 0;
  bit               hold_responses = 0;
  int               poison_next = 0;
  realtime          release_time;

  // full-rate window for switching activity
  string            power_saif = "";
  int               power_commands = 4000;
  bit               full_rate = 0;
  bit               ops_only = 0;

  function automatic logic [CMD_W-1:0] command(
    input int kind, input int bank, input int addr, input int op,
    input int rd, input int rs, input int dst, input logic [VW-1:0] data
  );
    logic [CMD_W-1:0] c;
    c = '0;
    c[1:0] = 2'(kind);
    c[O_BANK +: BANK_W] = BANK_W'(bank);
    c[O_ADDR +: AW] = AW'(addr);
    c[O_OP +: OP_W] = OP_W'(op);
    c[O_RD +: RW] = RW'(rd);
    c[O_RS +: RW] = RW'(rs);
    c[O_DST +: AW] = AW'(dst);
    c[O_DATA +: VW] = data;
    return c;
  endfunction

  function automatic logic [VW-1:0] random_vector();
    logic [((VW + 31) / 32) * 32 - 1:0] wide;
    for (int i = 0; i < (VW + 31) / 32; i++) wide[i*32 +: 32] = $urandom;
    return wide[VW-1:0];
  endfunction

  function automatic logic [CMD_W-1:0] random_command();
    int pick;
    int kind;
    int bank;
    pick = $urandom_range(99);
    if (pick < 30) kind = int'(KIND_READ);
    else if (pick < 50) kind = int'(KIND_WRITE);
    else if (pick < 95 || !ecc_traffic) kind = int'(KIND_OP);
    else kind = int'(KIND_INJECT);
    if (ops_only) kind = int'(KIND_OP);
    bank = $urandom_range(NUM_LANES - 1);
    if (NUM_LANES < 8 && $urandom_range(199) == 0) bank = $urandom_range(7, NUM_LANES);
    if (kind == int'(KIND_INJECT))
      return command(kind, bank, $urandom_range(WINDOW - 1), 0,
                     $urandom_range(LINE - 1), $urandom_range(LINE - 1), 0, random_vector());
    return command(kind, bank, $urandom_range(WINDOW - 1), $urandom_range(15),
                   $urandom_range(WINDOW - 1), $urandom_range(WINDOW - 1),
                   $urandom_range(WINDOW - 1), random_vector());
  endfunction

  task automatic queue_command(input logic [CMD_W-1:0] c);
    directed[directed_tail % 64] = c;
    directed_tail++;
  endtask

  function automatic bit tag_free();
    return !pending[next_tag % 256];
  endfunction

  // host command side
  logic [CMD_W-1:0] candidate;
  bit               have_candidate;

  task automatic accept(input logic [CMD_W-1:0] c);
    int tag;
    bit sk;
    bit dk;
    logic [1:0] st;
    logic [VW-1:0] dt;
    tag = int'(c[O_TAG +: TAG_W]);
    check(!pending[tag], $sformatf("tag %0d accepted twice", tag));
    u_ref.predict(c, poison_next, sk, st, dk, dt);
    poison_next = 0;
    pending[tag] = 1;
    may_abort[tag] = 0;
    status_known[tag] = sk;
    expected_status[tag] = st;
    data_known[tag] = dk;
    expected_data[tag] = dt;
    issued[tag] = c;
    if (trace) $display("%0t accept tag %0d kind %0d bank %0d addr %0d op %0d rd %0d rs %0d dst %0d data %h expect %0d %h%s",
                        $time, tag, c[1:0], c[O_BANK +: BANK_W], c[O_ADDR +: AW], c[O_OP +: OP_W], c[O_RD +: RW],
                        c[O_RS +: RW], c[O_DST +: AW], c[O_DATA +: VW], st, dt, dk ? "" : " unknown");
    outstanding++;
    accepted++;
  endtask

  always @(posedge clk) begin
    if (host_cmd_valid && host_cmd_ready) accept(host_cmd_data);

    if (!host_cmd_valid || host_cmd_ready) begin
      have_candidate = 0;
      if (rst_core_n && tag_free()) begin
        if (directed_head != directed_tail) begin
          if (after_release) begin
            check($realtime - release_time < PERIOD, "first command after a reset not offered in the first cycle");
            after_release = 0;
          end
          candidate = directed[directed_head % 64];
          directed_head++;
          have_candidate = 1;
        end else if (traffic && random_left > 0 && outstanding < MAX_OUTSTANDING &&
                     (full_rate || $urandom_range(3) != 0)) begin
          candidate = random_command();
          random_left--;
          have_candidate = 1;
        end
      end
      if (have_candidate) begin
        candidate[O_TAG +: TAG_W] = TAG_W'(next_tag);
        next_tag++;
        host_cmd_valid <= 1'b1;
        host_cmd_data <= candidate;
      end else begin
        host_cmd_valid <= 1'b0;
      end
    end
  end

  // host response side
  always @(posedge clk) begin
    if (host_rsp_valid && host_rsp_ready) begin
      int tag;
      logic [1:0] st;
      logic [VW-1:0] dt;
      tag = int'(host_rsp_data[TAG_W-1:0]);
      st = host_rsp_data[TAG_W +: 2];
      dt = host_rsp_data[TAG_W + 2 +: VW];
      responses++;
      if (trace) $display("%0t response tag %0d status %0d data %h", $time, tag, st, dt);
      status_seen[st]++;
      if (!pending[tag]) begin
        check(0, $sformatf("response for tag %0d, which is not outstanding", tag));
      end else if (st == ST_ABORT) begin
        check(may_abort[tag] || (status_known[tag] && expected_status[tag] == ST_ABORT),
              $sformatf("tag %0d answered ABORT without a reset", tag));
      end else begin
        check((!status_known[tag] || st == expected_status[tag]) &&
              (!data_known[tag] || dt == expected_data[tag]),
              $sformatf("tag %0d command %h: got status %0d data %h, expected status %0d%s data %h%s",
                        tag, issued[tag], st, dt, expected_status[tag], status_known[tag] ? "" : " (unknown)",
                        expected_data[tag], data_known[tag] ? "" : " (unknown)"));
      end
      pending[tag] = 0;
      outstanding--;
    end
    host_rsp_ready <= !hold_responses && (full_rate || $urandom_range(9) < 7);
  end

  // link monitors
  int lane_rd_count [NUM_LANES];
  int lane_wr_count [NUM_LANES];
  int lsu_cmd_count [NUM_LANES];
  int lsu_rsp_count [NUM_LANES];
  int flips_on_words = 0;
  int quiet_errors = 0;
  int ready_errors = 0;
  int host_errors = 0;
  int unknown_errors = 0;
  int cycle = 0;
  logic [NUM_LANES-1:0] lane_ready_old [2];
  logic [NUM_LANES-1:0] bank_ready_old [2];
  logic [NUM_LANES-1:0] lsu_ready_old [2];
  logic [NUM_LANES-1:0] mem_ready_old [2];

  always @(posedge clk) begin
    cycle++;
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_rd_count[k] += int'(rd_valid[k]);
      lane_wr_count[k] += int'(wr_valid[k]);
      lsu_cmd_count[k] += int'(cmd_valid[k]);
      lsu_rsp_count[k] += int'(rsp_valid[k]);
      flips_on_words += int'(flip_rd[k] && rd_valid[k]) + int'(flip_wr[k] && wr_valid[k]);
    end

    // no unknown control bit once both resets are released
    if (cycle > 8 && (^{host_cmd_ready, host_rsp_valid, rd_valid, rd_credit, wr_valid, wr_credit,
                        lane_ready, bank_ready, cmd_valid, cmd_credit, rsp_valid, rsp_credit,
                        lsu_ready, mem_ready}) === 1'bx) begin
      unknown_errors++;
      check(0, $sformatf("unknown value on a control output: ready %b/%b valid %b %b %b %b credit %b %b %b %b link ready %b %b %b %b",
                         host_cmd_ready, host_rsp_valid, rd_valid, wr_valid, cmd_valid, rsp_valid,
                         rd_credit, wr_credit, cmd_credit, rsp_credit, lane_ready, bank_ready, lsu_ready, mem_ready));
    end

    // nothing leaves a die while its reset is asserted
    if (!rst_mem_n && (|rd_valid || |wr_credit || |bank_ready || |rsp_valid || |cmd_credit || |mem_ready)) begin
      quiet_errors++;
      check(0, "memory die drives a link while rst_mem_n is asserted");
    end
    if (!rst_core_n && (|rd_credit || |wr_valid || |lane_ready || |cmd_valid || |rsp_credit || |lsu_ready)) begin
      quiet_errors++;
      check(0, "compute die drives a link while rst_core_n is asserted");
    end
    if (!rst_core_n && (host_cmd_ready || host_rsp_valid)) begin
      host_errors++;
      check(0, "host port offers a transfer while rst_core_n is asserted");
    end

    // a valid or credit at a port needs the far end's ready bit two samples earlier
    if (cycle > 2) begin
      if (|((rd_valid | wr_credit) & ~lane_ready_old[1]) || |((wr_valid | rd_credit) & ~bank_ready_old[1]) ||
          |((cmd_valid | rsp_credit) & ~mem_ready_old[1]) || |((rsp_valid | cmd_credit) & ~lsu_ready_old[1])) begin
        ready_errors++;
        check(0, "transfer sent to an end that was not ready");
      end
    end
    lane_ready_old[1] = lane_ready_old[0];
    bank_ready_old[1] = bank_ready_old[0];
    lsu_ready_old[1] = lsu_ready_old[0];
    mem_ready_old[1] = mem_ready_old[0];
    lane_ready_old[0] = lane_ready;
    bank_ready_old[0] = bank_ready;
    lsu_ready_old[0] = lsu_ready;
    mem_ready_old[0] = mem_ready;
  end

  // single-bit flips on lane words, only where check bits can correct them
  always @(posedge clk) begin
    #(PERIOD / 10);
    flip_rd <= '0;
    flip_wr <= '0;
    if (CHECK_BITS != 0 && traffic && $urandom_range(19) == 0) begin
      if ($urandom_range(1) == 0) flip_rd[$urandom_range(NUM_LANES - 1)] <= 1'b1;
      else flip_wr[$urandom_range(NUM_LANES - 1)] <= 1'b1;
    end
  end

  // sequence helpers
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while ((outstanding != 0 || directed_head != directed_tail || host_cmd_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(outstanding == 0 && directed_head == directed_tail,
          $sformatf("%s: %0d commands still unanswered after %0d cycles", what, outstanding, limit));
  endtask

  task automatic run_random(input int count);
    int waited;
    random_left = count;
    traffic = 1;
    waited = 0;
    while (random_left > 0 && waited < count * 40) begin
      @(posedge clk);
      waited++;
    end
    check(random_left == 0, $sformatf("host could not give %0d of %0d random commands", random_left, count));
  endtask

  // A word and a register that random traffic never touches are read back in
  // the first cycle after a reset ends, to show that both survive it.
  localparam int KEEP_WORD = WINDOW + 5;
  localparam int KEEP_REG = WINDOW + 2;

  task automatic first_access();
    queue_command(command(int'(KIND_READ), 0, KEEP_WORD, 0, 0, 0, 0, '0));
    queue_command(command(int'(KIND_OP), NUM_LANES - 1, KEEP_WORD, int'(OP_STORE), 0, KEEP_REG,
                          KEEP_WORD + 1, '0));
  endtask

  task automatic mem_reset(input int length, input bit busy);
    // back up every queue first, so that the reset finds them full
    hold_responses = busy;
    wait_cycles(busy ? 40 : 1);
    #(PERIOD * 3 / 10);
    mem_reset_assert(busy);
    wait_cycles(length);
    #(PERIOD * 4 / 10);
    mem_reset_release();
  endtask

  task automatic mem_reset_assert(input bit busy);
    int held;
    rst_mem_n = 1'b0;
    held = 0;
    for (int t = 0; t < 256; t++)
      if (pending[t]) begin
        // A command still queued in the lsu runs after the reset, on words that
        // aborted commands may or may not have written.
        may_abort[t] = 1;
        status_known[t] = 0;
        data_known[t] = 0;
        u_ref.forget(issued[t]);
        held++;
      end
    $display("rst_mem_n asserted at %0t ps with %0d commands outstanding", $time, held);
    if (busy) check(held > 0, "rst_mem_n asserted with no traffic in flight");
  endtask

  task automatic mem_reset_release();
    rst_mem_n = 1'b1;
    hold_responses = 0;
    release_time = $realtime;
    after_release = 1;
    first_access();
  endtask

  task automatic core_reset(input int length, input bit busy);
    // back up every queue first, so that the reset finds them full
    hold_responses = busy;
    wait_cycles(busy ? 40 : 1);
    #(PERIOD * 3 / 10);
    core_reset_assert(busy);
    wait_cycles(length);
    #(PERIOD * 4 / 10);
    core_reset_release();
  endtask

  task automatic core_reset_assert(input bit busy);
    int held;
    rst_core_n = 1'b0;
    held = 0;
    for (int t = 0; t < 256; t++)
      if (pending[t]) begin
        u_ref.forget(issued[t]);
        pending[t] = 0;
        held++;
      end
    outstanding = 0;
    u_ref.core_reset();
    // The host is synchronous to the clock, so its offer is withdrawn at the
    // next edge, not at the assertion.
    fork
      begin
        @(posedge clk);
        host_cmd_valid <= 1'b0;
      end
    join_none
    $display("rst_core_n asserted at %0t ps with %0d commands outstanding", $time, held);
    if (busy) check(held > 0, "rst_core_n asserted with no traffic in flight");
  endtask

  task automatic core_reset_release();
    rst_core_n = 1'b1;
    hold_responses = 0;
    release_time = $realtime;
    after_release = 1;
    first_access();
  endtask

  // ECC on the bank store
  task automatic ecc_directed();
    for (int b = 0; b < NUM_LANES; b++) begin
      queue_command(command(int'(KIND_INJECT), b, WINDOW + 1, 0, 1, 1, 0, random_vector()));
      queue_command(command(int'(KIND_READ), b, WINDOW + 1, 0, 0, 0, 0, '0));
      queue_command(command(int'(KIND_INJECT), b, WINDOW + 2, 0, 0, 3, 0, random_vector()));
      queue_command(command(int'(KIND_READ), b, WINDOW + 2, 0, 0, 0, 0, '0));
      queue_command(command(int'(KIND_INJECT), b, WINDOW + 3, 0, 2, CW - 1, 0, random_vector()));
      queue_command(command(int'(KIND_OP), b, WINDOW + 3, int'(OP_LOAD), WINDOW + 1, 0, WINDOW + 4, '0));
      wait_idle(2000, "ECC commands");
    end
  endtask

  // An OP on each lane whose operand word, then result word, takes a double
  // flip on the lane link. Nothing else uses that link while the flip is held.
  task automatic poison_directed();
    for (int k = 0; k < NUM_LANES; k++)
      for (int side = 1; side <= 2; side++) begin
        wait_idle(2000, "before a poisoned operation");
        poison_next = side;
        if (side == 1) flip_rd_twice[k] = 1'b1;
        else flip_wr_twice[k] = 1'b1;
        queue_command(command(int'(KIND_OP), k, 2, int'(OP_ADD), 3, 4, 5, '0));
        wait_idle(2000, "poisoned operation");
        flip_rd_twice[k] = 1'b0;
        flip_wr_twice[k] = 1'b0;
        queue_command(command(int'(KIND_READ), k, 5, 0, 0, 0, 0, '0));
        queue_command(command(int'(KIND_OP), k, 2, int'(OP_STORE), 0, 3, 6, '0));
      end
    wait_idle(2000, "after poisoned operations");
  endtask

  // Words and registers of the poisoned result test, outside the window
  localparam int POISON_OPERAND = WINDOW + 8;
  localparam int POISON_DST = WINDOW + 9;
  localparam int POISON_SCRATCH = WINDOW + 10;
  localparam int POISON_RD = WINDOW + 4;
  localparam int POISON_RS = WINDOW + 5;

  // An OP on each lane whose operand word takes a double flip, so that its
  // result goes back poisoned, and whose result word then takes one more
  // flip, or two. Either way the bank must still see the result as
  // uncorrectable.
  task automatic poison_result_directed();
    for (int k = 0; k < NUM_LANES; k++)
      for (int twice = 0; twice < 2; twice++) begin
        // fresh operands
        queue_command(command(int'(KIND_WRITE), k, POISON_OPERAND, 0, 0, 0, 0, random_vector()));
        queue_command(command(int'(KIND_WRITE), k, POISON_DST, 0, 0, 0, 0, random_vector()));
        queue_command(command(int'(KIND_WRITE), k, POISON_SCRATCH, 0, 0, 0, 0, random_vector()));
        queue_command(command(int'(KIND_OP), k, POISON_SCRATCH, int'(OP_LOAD), POISON_RD, 0,
                              POISON_SCRATCH, '0));
        queue_command(command(int'(KIND_OP), k, POISON_OPERAND, int'(OP_LOAD), POISON_RS, 0,
                              POISON_SCRATCH, '0));
        wait_idle(2000, "before a poisoned result");

        // one OP under held flips
        flip_rd_twice[k] = 1'b1;
        held_flip_wr[k] = twice == 0;
        flip_wr_twice[k] = twice != 0;
        poison_next = 1;
        queue_command(command(int'(KIND_OP), k, POISON_OPERAND, int'(OP_MAC), POISON_RD, POISON_RS,
                              POISON_DST, '0));
        wait_idle(1000, $sformatf("lane %0d OP with a poisoned result and %s flip on it",
                                  k, twice != 0 ? "a double" : "a single"));
        flip_rd_twice[k] = 1'b0;
        held_flip_wr[k] = 1'b0;
        flip_wr_twice[k] = 1'b0;

        // destination word and register rd read back
        queue_command(command(int'(KIND_READ), k, POISON_DST, 0, 0, 0, 0, '0));
        queue_command(command(int'(KIND_OP), k, POISON_SCRATCH, int'(OP_STORE), 0, POISON_RD,
                              POISON_SCRATCH, '0));
        wait_idle(1000, "read back after a poisoned result");

        // An OP that is never answered keeps its destination pending for
        // ever, and later commands to that bank wait on it. The memory die
        // is reset to free the bank for the rest of the run.
        if (outstanding != 0) begin
          mem_reset(3, 0);
          wait_idle(2000, "after a reset that frees a stuck bank");
        end
      end
  endtask

  // Each reset is asserted in a cycle in which an OP result is to be written
  // into one of the die's own stores (bank store or lane register file), at
  // the given time after a clock edge. No offset is half a period, because
  // sram_1rw clears the word of a pending write on the falling edge and a
  // reset in that time step would race the clear.
  int reset_offsets [5] = '{PERIOD - 100, 1, PERIOD / 4, PERIOD * 3 / 5, PERIOD * 4 / 5};

  task automatic write_reset(input bit memory, input int offset);
    string reset;
    string master;
    int found;
    int waited;
    reset = "rst_core_n";
    master = "lane";
    if (memory) begin
      reset = "rst_mem_n";
      master = "bank";
    end
    // The host stops giving commands before the search, so that its port is
    // free for the first command after the release.
    random_left = 100;
    wait_cycles(30);
    random_left = 0;
    found = 0;
    waited = 0;
    while (found == 0 && waited < 200) begin
      @(posedge clk);
      #(offset);
      found = sram_check::writes_set_up({".u_", master});
      waited++;
    end
    check(found > 0, $sformatf("no %s SRAM write set up in 200 cycles for %s %0d ps after an edge",
                               master, reset, offset));
    $display("%s asserted %0d ps after an edge with %0d %s SRAM writes set up", reset, offset, found, master);
    if (memory) mem_reset_assert(1);
    else core_reset_assert(1);
    wait_cycles(3);
    #(PERIOD * 4 / 10);
    if (memory) mem_reset_release();
    else core_reset_release();
  endtask

  // Every SRAM input that changed away from a clock edge is one failure.
  task automatic sram_summary();
    check(sram_check::instances() > 0, "no SRAM input is checked");
    failed += sram_check::violations;
    $display("SRAMs checked %0d, inputs changed away from a clock edge %0d",
             sram_check::instances(), sram_check::violations);
  endtask

  // A command is offered in every cycle and every response is taken at once.
  // The run ends with the window, because Verilator's SAIF writer counts until
  // $finish and ignores $dumpoff.
  task automatic power_window();
    realtime start;
    int first_cycle;
    int first_accepted;
    int first_responses;
    $dumpfile(power_saif);
    $dumpvars(0, tb_stack);
    start = $realtime;
    first_cycle = cycle;
    first_accepted = accepted;
    first_responses = responses;
    run_random(power_commands);
    $display("power window from %0.0f ps to %0.0f ps: %0d cycles, %0d commands, %0d responses",
             start, $realtime, cycle - first_cycle, accepted - first_accepted, responses - first_responses);
  endtask

  initial begin
    $display("tb_stack: NUM_LANES=%0d REDUCED=%0d CHECK_BITS=%0d", NUM_LANES, REDUCED, CHECK_BITS);
    full_rate = $value$plusargs("power_saif=%s", power_saif);
    void'($value$plusargs("power_commands=%d", power_commands));
    ops_only = full_rate && $test$plusargs("power_ops_only");

    // both resets released in the same cycle
    wait_cycles(5);
    #(PERIOD * 4 / 10);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;

    // fill the window of every bank and lane
    for (int a = 0; a < WINDOW + 1; a++) begin
      for (int b = 0; b < NUM_LANES; b++) begin
        queue_command(command(int'(KIND_WRITE), b, a, 0, 0, 0, 0, random_vector()));
        if (a < WINDOW) queue_command(command(int'(KIND_OP), b, a, int'(OP_LOAD), a, 0, a, '0));
      end
      wait_idle(4000, "window fill");
    end

    for (int b = 0; b < NUM_LANES; b++) begin
      queue_command(command(int'(KIND_WRITE), b, KEEP_WORD, 0, 0, 0, 0, random_vector()));
      queue_command(command(int'(KIND_OP), b, KEEP_WORD, int'(OP_LOAD), KEEP_REG, 0, KEEP_WORD, '0));
    end
    wait_idle(4000, "kept word and register");

    if (full_rate) begin
      power_window();
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "tb_stack failed");
      $finish;
    end

    ecc_directed();
    if (CHECK_BITS != 0) begin
      poison_directed();
      poison_result_directed();
    end
    run_random(COMMANDS / 4);

    // memory die reset in mid-traffic, traffic goes on through it
    random_left = COMMANDS / 8;
    wait_cycles(20);
    mem_reset(6, 1);
    run_random(COMMANDS / 4);

    // compute die reset in mid-traffic
    random_left = COMMANDS / 8;
    wait_cycles(20);
    core_reset(6, 1);
    run_random(COMMANDS / 4);

    // reset pulses shorter than a cycle, with little in flight
    traffic = 0;
    wait_idle(10000, "drain before short resets");
    queue_command(command(int'(KIND_READ), 0, 0, 0, 0, 0, 0, '0));
    wait_cycles(1);
    mem_reset(0, 0);
    wait_idle(5000, "after short rst_mem_n");
    queue_command(command(int'(KIND_READ), 0, 0, 0, 0, 0, 0, '0));
    wait_cycles(1);
    core_reset(0, 0);
    wait_idle(5000, "after short rst_core_n");

    // both resets at several points of a cycle with OP results being written
    ops_only = 1;
    traffic = 1;
    foreach (reset_offsets[i]) begin
      write_reset(1, reset_offsets[i]);
      write_reset(0, reset_offsets[i]);
    end
    ops_only = 0;
    random_left = 0;
    wait_idle(5000, "after resets on writes");

    run_random(COMMANDS / 8);
    traffic = 0;
    wait_idle(20000, "final drain");

    // every link carried traffic
    for (int k = 0; k < NUM_LANES; k++) begin
      check(lane_rd_count[k] > 0, $sformatf("no transfer on d2d_lane%0d read operand bus", k));
      check(lane_wr_count[k] > 0, $sformatf("no transfer on d2d_lane%0d write operand bus", k));
      check(lsu_cmd_count[k] > 0, $sformatf("no command flit on d2d_lsu%0d", k));
      check(lsu_rsp_count[k] > 0, $sformatf("no response flit on d2d_lsu%0d", k));
    end
    check(status_seen[ST_CORRECTED] > 0, "no CORRECTED response seen");
    check(status_seen[ST_ERROR] > 0, "no ERROR response seen");
    check(status_seen[ST_ABORT] > 0, "no ABORT response seen");
    if (CHECK_BITS != 0) check(flips_on_words > 0, "no flipped bit landed on a lane word");
    check(quiet_errors == 0 && ready_errors == 0 && host_errors == 0 && unknown_errors == 0,
          "link and host port rules");

    $display("commands %0d, responses %0d (OK %0d, CORRECTED %0d, ERROR %0d, ABORT %0d), cycles %0d",
             accepted, responses, status_seen[0], status_seen[1], status_seen[2], status_seen[3], cycle);
    for (int k = 0; k < NUM_LANES; k++)
      $display("link %0d: lane rd %0d wr %0d, lsu cmd %0d rsp %0d", k, lane_rd_count[k], lane_wr_count[k],
               lsu_cmd_count[k], lsu_rsp_count[k]);
    if (CHECK_BITS != 0) $display("flipped lane link bits on valid words: %0d", flips_on_words);
    sram_summary();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_stack failed");
    $finish;
  end

  // watchdog
  initial begin
    #(longint'(PERIOD) * (COMMANDS * 40 + 200000));
    $display("FAIL: watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1 + sram_check::violations);
    $fatal(1, "tb_stack timed out");
  end

endmodule
