# Second run of stack B: the hold window across corners

`make release-b` ran at 0916587 from a clean clone, with stack B frozen at
e79ecd4 (its own trees, the hold bound at register ports of "Budgets"). It
was the first release run of stack B and the second attempt at the memory
die's hold misses of the first run.

## Launches

| commit | what | outcome |
|---|---|---|
| 0916587 | `make release-b`, baseline on 4 cores and planner on 9 | planner chain to flat STA, then `clock-check` failed; baseline `lane_ft` killed in detailed route |
| 0916587 | the baseline `lane_ft` again, then its die tops, STA, clock check, length and driven inputs | `lane_ft` routed |

The baseline's `lane_ft` was killed by the kernel's out-of-memory killer
(`Out of memory: Killed process 18776 (openroad.bin) ... anon-rss:7367152kB`)
while nine detailed routers of three runs shared the 47 GB. Its rerun started
again from synthesis, because the ORFS steps before the kill were redone by
date. A 24 GB swap file was added to the machine after this, and no router
was killed again.

## Planner figures

| check | result |
|---|---|
| `d2dcheck` on the written assembly | 2172 of 2172 bumps matched, `read_3dbx` 4344 compared, 0 differing |
| `check_3dblox` | 2 dies, 0 markers |
| bump over pin, before and after routing | 4269 passed, 0 failed |
| die tops | 0 unrouted nets, 0 DRC, 0 antenna on both dies |
| undriven partition inputs | 0 on both dies |
| routed clock check | fail, 324 of 1190 transfers over their allowance, worst -2.7 ps (`d2d_lane2_bank_ready`, 89 allowed, 91.7 routed) |
| die equivalence (`make equiv`) | both dies equal their RTL, planted swap and drop refused |

Flat STA of each die (ps, 5% derate):

| die, corner | bond ports failing | interface setup / hold | internal setup / hold |
|---|---|---|---|
| compute, slow | 0 | +144.1 / +64.2 | +236.9 / +54.1 |
| compute, fast | 0 | +294.2 / +27.5 | +559.3 / +21.0 |
| memory, slow | 0 | +36.2 / +17.6 | +311.0 / +55.1 |
| memory, fast | 72 | +98.4 / -33.1 | +689.5 / +18.9 |

Blocks, from the final ORFS reports: `lsu` setup -8.2 ps (TNS -22.9) on
`cmd_flit[115]` behind a hold buffer, `lane_ft` +11.1 ps, `bank` +19.4 ps
setup and 38 hold violations, worst -43.6 ps on `rsp_flit[0]`.

## Cause

The hold bound of e79ecd4 took bank 0's hold share at `rsp_flit` down to the
smallest setup share of the port over its copies less `register_delay`
(185 - 100 = 85 ps, bank 4's copy setting the setup share). That window is
85 ps wide at the slow corner, but hold is met at the fast corner, where the
block's delays are about half as long. On the failing path the register and
its two buffers give 57.4 ps after the reference clock at the fast corner,
and the block must reach 91 + 10 ps:

```
 95.57 ^ rsp_flit[0]$_DFFE_PP_/CLK (DFFHQNx1_ASAP7_75t_L)
154.42 ^ rsp_flit[0] (out)
 10.00  106.99   clock uncertainty
 91.00  197.99   output external delay
-43.57   slack (VIOLATED)
hold ECO: no buffer or swap mends rsp_flit[0] (-37.8 ps)
```

At the slow corner the same master port of bank 4 had 48.4 ps of setup slack
left at die level, and 44 ps more at the fast corner costs about 90 ps at
the slow one, so no buffer fits. The `lsu`'s setup miss is the same window
from the other side: a hold buffer on a far link's output took its setup.

## Fix for the next run

The bound is scaled by the fast corner's delay over the slow corner's
(`timing.hold_corner_ratio`, 0.43 from the DFFHQNx1 clock-to-output figures
and the derates), so that a window of S less the fixed delay at the slow
corner is asked for only 0.43 of that in hold at the fast one. On the
exports of this run it moves the bank's `rsp_flit` hold to the `lsu`'s
inputs, whose setup shares are 400 to 700 ps. It also changes the budgets
of stack A (37 lines of the bank's budget), so stack A after the drop is
planned again with it. The clock check's miss is separate: the banks came
8 to 13 ps later than the estimate at the slow corner, against a 10 ps
uncertainty, with B's lane link allowances 12 ps narrower than with stack A's
trees.

## Third run (ab47e0a)

`make planner-b` at ab47e0a, in a clean clone, with the corner-scaled bound.
The bank's `rsp_flit[0]` budget went from `set_output_delay -min -91` to
`-39`, and the `lsu`'s inputs took the rest.

| check | second run (0916587) | third run (ab47e0a) |
|---|---|---|
| memory die, fast, bond ports failing | 72 of 1190, hold -33.1 ps | 0 of 1190, hold +16.4 ps |
| memory die, slow, interface setup / hold | +36.2 / +17.6 | +36.3 / +29.5 |
| compute die, slow, interface setup / hold | +144.1 / +64.2 | +63.4 / +64.2 |
| `bank` block, final ORFS report | hold -43.6 ps, 38 violations | hold +2.2 ps, setup +19.3 ps |
| `lsu` block, final ORFS report | setup -8.2 ps (`cmd_flit[115]`) | setup -13.1 ps (`cmd_flit[116]`), TNS -15.7 |
| routed clock check | -2.7 ps, 324 transfers | -2.6 ps, 324 transfers |
| interface routed length | not run (the chain stops at the clock check) | 108,341 um |

Every bond port of both dies now meets setup and hold at both corners. The
`lsu`'s budget at `cmd_flit[116]` did not change between the runs (42 ps of
hold in 340 ps of setup), and its miss comes from the block's hold repair,
which put two BUFx2 on the flop's long output wire:

```
 93.58  316.48 ^ cmd_flit[116]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_L)
 71.49  390.53 ^ hold6946/Y (BUFx2_ASAP7_75t_R)
 52.93  488.31 v hold6947/Y (BUFx2_ASAP7_75t_R)
-910.00  526.83   output external delay
 -13.10   slack (VIOLATED)
```

The clock check's miss did not move, because the budgets and the estimate
of the banks' trees are the same in both runs: the banks arrive 7.8 to
13.1 ps after the estimate at the slow corner. The same replay after the
drop (`make drop-planner-b` in the same clone) gave the same picture: every
bond port met, the clock check at -2.1 ps, length 113,133 um.

Pictures of the third run's dies: `img/stack_b_planner_compute_die.png`
and `img/stack_b_planner_memory_die.png` (partition outlines and bump
pads).

The baselines' compute die tops of stack B, before and after the drop, were
still in detailed routing when this record was written (past the 57th and
the 40th pass), so no baseline figure of stack B at die level is recorded.

At 22:32 the baseline's compute die of stack B had finished routing with 85
DRC violations after 64 passes, and `make length DIES=compute` on it gave
240,219 um of interface wire against the planner's 108,341 um on both dies.
