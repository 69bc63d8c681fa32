# Poisoned lane results and SRAM inputs at a reset assertion

Two faults of the test stack RTL came out of simulation and a reading of the
RTL against the test stack document.

A lane marked a poisoned result by inverting two check bits of its
`wr_data` word. That word lies two flips from its code word, so one more flip
on the bond leaves it one flip from another code word, and the bank's
decoder corrected it into that word as clean. At full size the flip named a
wrong id and the bank dropped the result, so the OP was never answered; in
the CI configuration the flip landed in the result, which was written with
status OK. The poison is now a flag bit inside the protected word, encoded
with the id and the result, and the bank answers ERROR when the decoded flag
is set or the word is uncorrectable. With check bits the `wr_data` word grows
from 76 to 77 bits (15 to 16 reduced), the lane link from 178 to 179, and the
busiest bond region needs 309 sites instead of 308.

The inputs of every SRAM (enable, write enable, address, write data) were
combinational functions of flops with an asynchronous clear, so a reset
asserted in mid-cycle moved a pending write's enable and address between
edges, inside the macro's setup and hold window. The reset synchronizer now
has a third flop, `clear_n`, that samples the synchronized reset, and every
flop that is not behind a bond port, `host_cmd_ready` or `host_rsp_valid`
is cleared synchronously by it. The ready ports keep their asynchronous
clear, so they drop at once, and load `clear_n`, so ports and logic are
released at the same edge, the fourth after the reset input rises.

## Tests

Both tests went into the stack testbench before the mends and ran on the
unmended RTL:

* every lane, with check bits: an OP whose operand word takes a double flip
  and whose result word takes a single flip, and one with double flips on
  both, each expecting ERROR, the destination unwritten and the register
  kept;
* a check inside `sram_1rw`, outside synthesis, that each input changes only
  in the time step of a rising clock edge, with each reset asserted on
  pending SRAM writes at 1, 250, 600, 800 and 900 ps after an edge.

`make rtl-test` (Verilator 5.046, Icarus 13 for `ci_four_state`):

| run | unmended RTL | poison | SRAM input | mended RTL |
|---|---|---|---|---|
| ci | 3973 passed, 67 failed | | 67 | 3961 passed, 0 failed |
| ci_check | 4070 passed, 57 failed | 8 | 49 | 4082 passed, 0 failed |
| ci_four_state | 1535 passed, 68 failed | | 68 | 1512 passed, 0 failed |
| stack_a | 5987 passed, 171 failed | | 171 | 5977 passed, 0 failed |
| stack_a_check | 6219 passed, 176 failed | 8 | 168 | 6216 passed, 0 failed |
| stack_b | 6075 passed, 135 failed | | 135 | 6077 passed, 0 failed |
| stack_b_check | 6370 passed, 154 failed | 10 | 144 | 6358 passed, 0 failed |

```
stack_a_check: FAIL at 2643500 ps: lane 0 OP with a poisoned result and a single flip on it: 1 commands still unanswered after 1000 cycles
ci_check:      FAIL at 1142500 ps: tag 99 command 000caaa630c62: got status 0 data 82, expected status 2 data 7f (unknown)
stack_a:       FAIL at 6085400 ps: tb_stack.u_stack.u_memory.u_bank0.g_store[0].u_ram.we changed 900 ps after a rising edge of clk
```

At full size only the single-flip case failed before the mend; the
double-flip case already answered ERROR there. Of the SRAM input failures,
168 were bank store, 63 lane register file and 4 `lsu` queue write enables.

The first run on the mended RTL still failed `stack_a`, `stack_b` and
`stack_b_check` with two changes each, on the `lsu` queue's enable and
write enable at 300 and 800 ps after an edge. The testbench withdrew
`host_cmd_valid` at the instant `rst_core_n` fell, which no host synchronous
to the clock does. It now withdraws the command at the next edge, and the
table's last column is from that run. The five planted bugs are still caught,
each by its own check (no SRAM input failure in their logs).

## Cost

`make rtl-synth` (stock ORFS synthesis, 1000 ps):

| master | before | after |
|---|---|---|
| lsu, stack A | 16,581 | 16,702 |
| lane | 14,150 | 14,512 |
| lane, check bits | 14,770 | 15,038 |
| bank | 12,228 | 12,325 |
| bank, check bits | 12,889 | 13,204 |

The sign-off reset crossing was run with the new reason on the CI lane, bank
and `lsu` synthesis netlists only ("reset/rst_n: 2 crossings", pass), not on
full-size blocks or dies. No netlist was simulated.
