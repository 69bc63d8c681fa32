# Release 1.2 run of stack A

Release 1.1 met the die-level timing bar but left the planner's blocks short
of hold at block level, one `lane_ft` channel bit without any cell, and the
compute die's internal setup 31.4 ps below the baseline's. Release 1.2 goes
after the causes:

- The planner wrote a bond input's minimum delay as `-hold share`. The hold
  margin inside each transfer's hold need stands for the capture register's
  hold time, which the block's own timing checks again from the library, so
  the hold time was counted twice. A bond input now gets
  `hold_margin - hold share` (specification, "Transfer and hold budgets").
- The baseline synthesized the lane inside its feedthrough wrapper, the
  planner's flow synthesized the lane alone, and ABC mapped the two
  differently. On the worst internal path the baseline's lane had 40 ps less
  logic delay. Both flows now harden `lane_ft` from the lane's own synthesized
  netlist and a gate-level wrapper, so they time the same logic.
- The stock flow removes every buffer before timing-driven global placement,
  which took the wrapper's `u_ft_N` buffer off a channel bit. The buffers are
  now kept through that step, freed for repair, and given the port buffers
  that the stock step skipped.
- Where repair stops short of the hold margin (RSZ-0064), a hold ECO puts
  single buffers in front of the data pin with the most setup slack, and then
  swaps LVT or SLVT cells of the path to RVT, at the tree and again after
  global routing.
- Slew is repaired to 70% of the limit rather than 80%.

Both flows were rebuilt with `make release-a` from a clean clone, as before.

## Launches

| commit | stopped at | cause | fix |
|---|---|---|---|
| b4b96c4 | baseline `lane_ft` hold repair, at the tree | RSZ-3009: with the `u_ft_N` buffers dont_touch, hold repair had to buffer an input port whose only load was a kept buffer | the mark covers the floorplan step and global placement only; the lane runs with `SKIP_BUFFER_REMOVAL = 1` (d35569b) |
| d35569b | stopped by hand after the planner's flat STA | planner blocks after routing: `lsu` met, `bank` -5.9 ps and `lane_ft` -4.5 ps hold (the hold ECO had buffers only); three `lane_ft` channel outputs at up to 125.6 ps slew; flat STA of the compute die counted 57 pins over the slew limit, 34 of them on `u_ft_N` buffers that drove the die-top hops themselves | threshold voltage swaps in the ECO (ae0a7c2), slew margin 30% (ae322eb), port buffers beside the feedthrough buffers (7df4398) |
| ae0a7c2 | stopped by hand at the floorplan step | the new swap tests found that `replace_cell` drops the estimated parasitics of the swapped cell's input nets, so every swap after the first was timed without wires on those nets | estimate the cell's nets again after every trial and undo (3b4360e) |
| 3b4360e, ae322eb | stopped by hand at the floorplan step | slew margin and port buffers, above | |
| 7df4398 | baseline `lane_ft` global placement | RSZ-3003: the edit that added the port buffers had dropped the loop that frees the marks, and `insert_buffer` refuses a net driven by a dont_touch cell; the new port buffer test showed the same | the loop restored ahead of the buffers (642be5a) |
| 6b0208c | ran through; the planner's chain stops at the routed clock check (below) | | |

The figures below come from 6b0208c unless a launch is named.

Block sign-off and the bank's point proofs of the baseline and the planner
ran by hand in the same clone as soon as each flow's blocks were done, and
`make release-a` then ran them again into the same folders. The figures here
are from those reruns; the verdicts of the hand runs that had ended (the
three baseline blocks, the planner's `bank` and `lsu`) were the same.
`release-status.txt` ends with `planner-a 2` (the clock check), `ir-* 2`
(the compute die grid, as in release 1.1) and `signoff-planner 2` (the
`lane_ft`).

## Blocks

Final ORFS reports, setup at the slow corner and hold at the fast one (ps),
with `signoff` (timing, layout, decks, logic) on the same databases:

| master | baseline 1.1 | baseline 1.2 | planner 1.1 | planner 1.2 | planner sign-off 1.2 |
|---|---|---|---|---|---|
| `lsu` | +136.7 / +9.3 | +140.1 / +8.5 | +12.0 / -3.3 | +18.2 / +9.4 | passes 19 checks |
| `lane_ft` | +27.4 / +13.9 | +7.1 / +13.8 | +20.5 / -11.1 | -4.1 / +5.3 | fails slack: setup -4.1 ps on 2 of 375 endpoints |
| `bank` | +143.5 / +10.6 | +148.9 / +7.0 | +23.4 / -8.3 | +13.2 / +0.6 | passes 19 checks |

Every baseline block passes the same 19 checks; power and ir stay open for
want of a block bench. The budget change alone (d35569b, with buffers only in
the ECO) took the planner's `lsu` from -3.3 to +9.0 ps hold and its `bank`
from -8.3 to -5.9 ps. The swaps then took the `bank` to +0.6 ps: at the tree
the ECO swapped 58 cells on 64 endpoints under the margin and after global
routing 4 more.

The `lane_ft` miss is the pass-through from `ft_bank_lsu_ready_w0[0]` to
`ft_bank_lsu_ready_b[0]`, whose budget is `set_max_delay 57`. It now passes
three cells (the port buffer, `u_ft_37` and the port buffer), 61.1 ps at the
slow corner after sizing to SLVT. The planner's pass-through estimate counts
one buffer stage and no port buffers, and the window is narrow at both ends:
its hold share is 22 ps, so two cells would leave hold short instead. The
baseline's `lane_ft` setup WNS fell from +27.4 to +7.1 ps for the same
reason, on its own budgets.

## Die level

| item | baseline | planner |
|---|---|---|
| bond ports failing, compute slow / fast | 201 / 4 (setup -652.9 / -99.5 ps) | 0 / 0 |
| bond ports failing, memory slow / fast | 0 / 0 | 0 / 0 |
| interface WNS setup / hold, compute slow | -652.9 / +78.1 | +172.5 / +75.8 |
| interface WNS setup / hold, memory slow | +130.2 / +73.2 | +32.8 / +55.0 |
| interface hold WNS, compute / memory fast | +32.5 / +29.3 | +30.3 / +12.0 |
| internal setup WNS, compute / memory slow | +238.4 / +420.1 | +225.6 / +381.9 |
| internal hold WNS, compute / memory fast | +24.1 / +22.9 | +23.1 / +23.9 |
| every internal TNS | 0 | 0 |
| pins over 120 ps slew, compute slow / fast, memory slow / fast | 1095 / 100, 42 / 0 | 8 / 4, 0 / 0 |
| routed clock check (952 transfers) | pass, worst margin 5.1 ps | fails: 162 transfers over, worst -0.2 ps (bank 3 to lane 3, 96 allowed, 96.2 routed) |
| interface length | 235,489 um | 82,254.6 um (65.1% less) |
| die tops: unrouted, DRC, antenna | 0, 0, 0 on both dies | 0, 0, 0 on both dies |
| undriven partition inputs | 0 | 0 |
| dies against RTL (`make equiv`) | both equal | both equal |

Mating: 1738 of 1738 bumps matched, `check_3dblox` 0 markers, bump over pin
3641 of 3641 before and after routing.

With the same lane netlist in both flows, the compute die's internal setup
gap fell from 31.4 to 12.8 ps. The memory die, whose bank netlist is the same
in both flows as before, is now 38.2 ps behind (it was 16.7 ps ahead in
release 1.1). Its worst path runs from `cmd_addr[5]` through a hold buffer
that repair put on that register's output (39.6 ps) to an SRAM address, with
the SRAM clocked 32 ps before the register. All internal slacks stay above
+225 ps at 1250 ps.

The clock check fails by 0.2 ps. The routed lanes clock 15 to 18 ps before
the floorplan estimate at the slow corner (178.4 against 193.2 ps on
`u_lane0`), because the tree insertion in `clock_trees.json` still comes from
the 1920 nm blocks, and the 10 ps uncertainty no longer covers it. Flat STA,
which times each bond port against its copy's own registers, still meets
every bond port.

Static drop is as in release 1.1: the compute die grid misses its 10 mV share
(17.0 / 19.7 mV at the design figure, 21.0 / 24.3 mV with OpenSTA's power in
the baseline) and the `lane_ft` VSS path with OpenSTA's power reaches 36.0 mV
in both runs; every other figure passes.

## Not done

The baseline's rerun noise was not measured at this commit: a second
baseline with routing seed 2 was started on d35569b and stopped to free the
cores. The hold ECO does not see `set_min_delay` endpoints. No block was
hardened again after the `lane_ft` setup miss.
