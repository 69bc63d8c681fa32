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
