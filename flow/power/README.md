# Power from testbench activity

The switching activity comes from a gate-level run of the stack testbench
(`tb_stack`) on the routed netlists of a run folder, and OpenSTA turns it into
power for every partition copy with the block's own SPEF. We simulate the
routed netlists rather than the RTL because the clock tree, the repair
buffers and the resized cells are all there, and every cell pin gets its own
toggle count. Propagating RTL activity through the netlist would leave most
combinational pins to OpenSTA's probabilistic estimate, which is the part we
want to measure.

`make power-a RUN=<run folder>` runs the steps below and writes
`build/power/<stack>_<run>/summary.txt`.

1. Yosys reads the typical Liberty files of all three threshold flavours and
   writes a Verilog model of every cell from its `function` and `ff` groups.
   The PDK's own Verilog models use UDP tables, which Verilator cannot read,
   and cover only RVT.
2. Verilator builds the testbench with the die-top netlists of the run
   (`plan/verilog`), the hardened masters' `6_final.v` and the fakeram
   models. The testbench clock is set to the block clock (`CLOCK_PERIOD_PS`,
   1250 ps).
3. The testbench runs once for every traffic window. After the bank and lane
   windows are filled it starts the SAIF, offers a command in every cycle and
   takes every response at once, and stops when the last of `POWER_COMMANDS`
   (4000) random commands has been issued. `mixed` is the testbench's own mix
   (30% READ, 20% WRITE, 45% OP, 5% INJECT). `ops` is OP alone, which keeps
   every lane's multiplier busy. Each response in the window is checked
   against the reference model as usual, and a run with any failure stops the
   flow. The host command queue in the `lsu` is one single-port SRAM, so it
   takes at most one command every two cycles, and that is the busiest
   sustained traffic the stack accepts.
4. `saif_scope.py` cuts one SAIF per partition copy out of the stack's SAIF.
5. `block_power.tcl` runs one OpenSTA session per hardened master and corner
   (typical, slow and fast libraries, the block's `6_final.sdc` and SPEF). It
   reports the vectorless power first, with every input at `POWER_ACTIVITY`
   (0.2) transitions a cycle as in the drop analysis, and then the power of
   each copy from its SAIF.
6. `power_summary.py` divides each power by the tile area and writes
   `power.tsv` and `summary.txt`.

## Things that are easy to get wrong

| habit | what the scripts do |
|---|---|
| Verilator's SAIF counts toggles and high time from `$dumpvars` but writes the DURATION of the whole run, and it ignores `$dumpoff` | the testbench ends the run with the window, and `saif_scope.py` sets DURATION and T0 from the window in the log. It checks that each copy's clock toggled twice a period over exactly that window |
| OpenSTA keeps escaped Verilog names with `[` and `]` escaped and looks SAIF instances up by the raw token | `saif_scope.py` escapes them, so that the flops (`\u_core.a_q[0]$_DFFE_PP_`) are found |
| OpenSTA keeps a pin's SAIF activity until it is unset, across every later `read_saif` | the session clears the cell pins before each copy's SAIF, so that each annotation report counts its own copy |
| OpenSTA leaves a pin that the SAIF misses to propagation | `report_activity_annotation` is kept for every copy, and the summary refuses a copy with more than 1% of its pins not from the SAIF |
| Verilator is two-state, so a reset that is low from time zero has no edge | the simulated copy of `stack.sv` holds both die resets high for the first picosecond |

The cell models have no delay, so glitches are not counted. The fakeram
Liberty charges a fixed energy on every clock edge whether the macro is
enabled or not, so the SRAM share hardly depends on traffic.

`make power-test` checks the SAIF cut and the arithmetic on the small case in
`tests/cases/power`, and that each of a list of damaged inputs is refused.
