// Single-port RAM from ASAP7 fakeram macros side by side: 64x21 when
// MACRO_BITS is 21, else 256x32

`ifndef SYNTHESIS
// input timing record of every instance, read by the testbench
package sram_check;
  int    violations = 0;
  string path [$];
  bit    write_set_up [$];

  function automatic int enrol(input string name);
    path.push_back(name);
    write_set_up.push_back(1'b0);
    return path.size() - 1;
  endfunction

  function automatic void record_change(input int index, input bit set_up, input bit away_from_edge);
    write_set_up[index] = set_up;
    if (away_from_edge) violations++;
  endfunction

  function automatic int instances();
    return path.size();
  endfunction

  // instances whose path contains name and whose ce and we are high
  function automatic int writes_set_up(input string name);
    int count;
    count = 0;
    foreach (path[i])
      if (write_set_up[i])
        for (int c = 0; c + name.len() <= path[i].len(); c++)
          if (path[i].substr(c, c + name.len() - 1) == name) begin
            count++;
            break;
          end
    return count;
  endfunction
endpackage
`endif

module sram_1rw #(
  parameter int WIDTH = 32,
  parameter int ADDR_W = 8,
  parameter int MACRO_BITS = 32
) (
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [ADDR_W-1:0] addr,
  input  logic [WIDTH-1:0]  wdata,
  output logic [WIDTH-1:0]  rdata
);

  localparam int COUNT = (WIDTH + MACRO_BITS - 1) / MACRO_BITS;
  localparam int WIDE = COUNT * MACRO_BITS;

  logic [WIDE-1:0] wide_wdata;
  logic [WIDE-1:0] wide_rdata;

  always_comb begin
    wide_wdata = '0;
    wide_wdata[WIDTH-1:0] = wdata;
  end

  assign rdata = wide_rdata[WIDTH-1:0];

  for (genvar i = 0; i < COUNT; i++) begin : g_macro
    if (MACRO_BITS == 21 && ADDR_W == 6) begin : g_64x21
      fakeram7_64x21 u_ram (
        .clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr),
        .wd_in(wide_wdata[i*21 +: 21]), .rd_out(wide_rdata[i*21 +: 21])
      );
`ifndef SYNTHESIS
      // The ORFS behavioural model ORs write data into the old word, so the
      // word is cleared on the falling edge before every write.
      always @(negedge clk) if (ce && we) u_ram.mem[addr] = '0;
`endif
    end else begin : g_256x32
      fakeram7_256x32 u_ram (
        .clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr),
        .wd_in(wide_wdata[i*32 +: 32]), .rd_out(wide_rdata[i*32 +: 32])
      );
`ifndef SYNTHESIS
      always @(negedge clk) if (ce && we) u_ram.mem[addr] = '0;
`endif
    end
  end

`ifndef SYNTHESIS
  // In silicon an input that moves between edges can land in the macro's
  // setup or hold window with we high and write a word that no command
  // targets. With zero delays every input must change in the time step of a
  // rising edge of clk, so any other change is counted as a failure.
  import sram_check::record_change;

  int      index = -1;
  realtime edge_time;

  initial index = sram_check::enrol($sformatf("%m"));

  initial forever @(posedge clk) edge_time = $realtime;

  function automatic void input_changed(input string name);
    bit away;
    if (index < 0) return;
    away = $realtime > 0 && $realtime != edge_time;
    record_change(index, ce === 1'b1 && we === 1'b1, away);
    if (away)
      $display("FAIL at %0t ps: %s.%s changed %0t ps after a rising edge of clk",
               $realtime, sram_check::path[index], name, $realtime - edge_time);
  endfunction

  always @(ce) input_changed("ce");
  always @(we) input_changed("we");
  always @(addr) input_changed("addr");
  always @(wdata) input_changed("wdata");
`endif

endmodule
