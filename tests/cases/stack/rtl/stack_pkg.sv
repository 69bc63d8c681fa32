// Widths, codes and buffer depths shared by the test stack masters
package stack_pkg;

  localparam int TAG_W  = 8;
  localparam int BANK_W = 3;
  localparam int OP_W   = 4;

  // command kinds
  localparam logic [1:0] KIND_READ   = 2'd0;
  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_OP     = 2'd2;
  localparam logic [1:0] KIND_INJECT = 2'd3;

  // response status
  localparam logic [1:0] ST_OK        = 2'd0;
  localparam logic [1:0] ST_CORRECTED = 2'd1;
  localparam logic [1:0] ST_ERROR     = 2'd2;
  localparam logic [1:0] ST_ABORT     = 2'd3;

  // lane operations
  localparam logic [3:0] OP_LOAD   = 4'd0;
  localparam logic [3:0] OP_STORE  = 4'd1;
  localparam logic [3:0] OP_ADD    = 4'd2;
  localparam logic [3:0] OP_SUB    = 4'd3;
  localparam logic [3:0] OP_AND    = 4'd4;
  localparam logic [3:0] OP_OR     = 4'd5;
  localparam logic [3:0] OP_XOR    = 4'd6;
  localparam logic [3:0] OP_SHL    = 4'd7;
  localparam logic [3:0] OP_SHR    = 4'd8;
  localparam logic [3:0] OP_SRA    = 4'd9;
  localparam logic [3:0] OP_MUL    = 4'd10;
  localparam logic [3:0] OP_MULH   = 4'd11;
  localparam logic [3:0] OP_MAC    = 4'd12;
  localparam logic [3:0] OP_MIN    = 4'd13;
  localparam logic [3:0] OP_MAX    = 4'd14;
  localparam logic [3:0] OP_SETACC = 4'd15;

  // datapath
  function automatic int elem_w(input int reduced);
    return reduced != 0 ? 8 : 16;
  endfunction

  function automatic int elems(input int reduced);
    return reduced != 0 ? 1 : 4;
  endfunction

  function automatic int vec_w(input int reduced);
    return elem_w(reduced) * elems(reduced);
  endfunction

  function automatic int addr_w(input int reduced);
    return reduced != 0 ? 6 : 8;
  endfunction

  function automatic int reg_w(input int reduced);
    return reduced != 0 ? 6 : 8;
  endfunction

  function automatic int id_w(input int reduced);
    return reduced != 0 ? 2 : 4;
  endfunction

  function automatic int flit_w(input int reduced);
    return reduced != 0 ? 13 : 35;
  endfunction

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  // extended Hamming code: check bits for k data bits, overall parity included
  function automatic int secded_w(input int k);
    int r;
    r = 1;
    while ((1 << r) < k + r + 1) r++;
    return r + 1;
  endfunction

  // Hamming position of data bit j: the j-th position that is not a power of two
  function automatic int hamming_pos(input int j);
    int pos;
    int seen;
    pos = 2;
    seen = -1;
    while (seen < j) begin
      pos++;
      if ((pos & (pos - 1)) != 0) seen++;
    end
    return pos;
  endfunction

  // data bits covered by check bit i, for up to 256 data bits
  function automatic logic [255:0] check_mask(input int k, input int i);
    logic [255:0] mask;
    int j;
    mask = '0;
    j = 0;
    for (int pos = 3; j < k; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        mask[j] = ((pos >> i) & 1) != 0;
        j++;
      end
    end
    return mask;
  endfunction

  function automatic int code_w(input int reduced);
    return elem_w(reduced) + secded_w(elem_w(reduced));
  endfunction

  // lane link words
  function automatic int rd_w(input int reduced);
    return OP_W + 2 * reg_w(reduced) + id_w(reduced) + vec_w(reduced);
  endfunction

  function automatic int wr_w(input int reduced);
    return id_w(reduced) + vec_w(reduced);
  endfunction

  // with check bits, a poison flag above the result
  function automatic int wr_payload_w(input int reduced, input int check_bits);
    return wr_w(reduced) + (check_bits != 0 ? 1 : 0);
  endfunction

  function automatic int rd_link_w(input int reduced, input int check_bits);
    return rd_w(reduced) + (check_bits != 0 ? secded_w(rd_w(reduced)) : 0);
  endfunction

  function automatic int wr_link_w(input int reduced, input int check_bits);
    return wr_payload_w(reduced, check_bits) +
           (check_bits != 0 ? secded_w(wr_payload_w(reduced, check_bits)) : 0);
  endfunction

  // host ports
  function automatic int host_cmd_w(input int reduced);
    return 2 + BANK_W + TAG_W + 2 * addr_w(reduced) + OP_W + 2 * reg_w(reduced) + vec_w(reduced);
  endfunction

  function automatic int host_rsp_w(input int reduced);
    return TAG_W + 2 + vec_w(reduced);
  endfunction

  // LSU link packets
  function automatic int cmd_base_w(input int reduced);
    return 2 + id_w(reduced) + addr_w(reduced);
  endfunction

  function automatic int cmd_pkt_len(input int reduced, input logic [1:0] kind);
    case (kind)
      KIND_READ:  return cmd_base_w(reduced);
      KIND_WRITE: return cmd_base_w(reduced) + vec_w(reduced);
      KIND_OP:    return cmd_base_w(reduced) + OP_W + 2 * reg_w(reduced) + addr_w(reduced);
      default:    return cmd_base_w(reduced) + vec_w(reduced) + 2 * reg_w(reduced);
    endcase
  endfunction

  function automatic int cmd_flits(input int reduced, input logic [1:0] kind);
    return ceil_div(cmd_pkt_len(reduced, kind), flit_w(reduced));
  endfunction

  function automatic int cmd_max_flits(input int reduced);
    int most;
    most = 0;
    for (int k = 0; k < 4; k++)
      if (cmd_flits(reduced, 2'(k)) > most) most = cmd_flits(reduced, 2'(k));
    return most;
  endfunction

  function automatic int rsp_pkt_len(input int reduced, input logic has_data);
    return 2 + id_w(reduced) + (has_data ? vec_w(reduced) : 0);
  endfunction

  function automatic int rsp_flits(input int reduced, input logic has_data);
    return ceil_div(rsp_pkt_len(reduced, has_data), flit_w(reduced));
  endfunction

  // receive buffer depths, which are also the credit counts
  function automatic int cmd_depth(input int reduced);
    return reduced != 0 ? 4 : 16;
  endfunction

  function automatic int rsp_depth(input int reduced);
    return reduced != 0 ? 4 : 8;
  endfunction

  function automatic int rd_depth(input int reduced);
    return reduced != 0 ? 2 : 4;
  endfunction

  function automatic int wr_depth(input int reduced);
    return reduced != 0 ? 2 : 4;
  endfunction

  function automatic int macro_words(input int reduced);
    return reduced != 0 ? 64 : 256;
  endfunction

endpackage
