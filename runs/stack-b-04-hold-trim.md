# Fifth run of stack B, and stack B after the drop again

`make planner-b NUM_CORES=6` ran at f0aeef6 in a clean clone with an empty
build folder, and in a second clean clone of the same commit `make
planner-b STACK_PLAN_ONLY=1` and then `make drop-planner-b`, which replays
that plan after the drop. The planner is that of fd36ac7. What changed is
the block flow (run record "Hold buffers beyond the need"): hold buffers
beyond the margin are taken out once repair's buffers are legalized, and a
port whose only cell is a buffer more than 20 um from its pin gets a buffer
at the pin. Both clones linked the c1a625d baselines (before the drop, and
the drop baseline built beside them) for their comparisons. Blocks took
about 100 minutes on 2 cores each, with up to nine detailed routers, the
drop baseline and four bank rebuilds on the machine. A first start at
032d395, with the trim before the placement pass, took out no buffer and was
stopped at the tree.

## Blocks

| block | stack B, fd36ac7 | stack B, f0aeef6 | after the drop, fd36ac7 | after the drop, f0aeef6 |
|---|---|---|---|---|
| `lsu` hold buffers taken out / put back | | 562 / 150 | | 498 / 171 |
| `lsu` own report, setup / hold | -6.5 / +4.4 ps | +10.6 / +11.9 ps | -9.9 / -1.5 ps | +11.2 / +9.4 ps |
| `lane_ft` own report | +12.4 / +11.0 | +11.8 / +11.4 | +6.6 / +12.0 | +9.1 / +12.1 |
| `bank` own report | +18.6 / -0.2 | +17.7 / +1.9 | +14.9 / +4.3 | +18.6 / +1.1 |
| ports buffered at the pin, `lsu` / `lane_ft` / `bank` | | 33 / 93 / 7 | | 34 / 150 / 26 |
| sign-off, `lsu` | fails setup -0.4 | passes 19 | fails setup -7.2 | passes 19 |
| sign-off, `lane_ft` | passes 19 | passes 19 | fails slew 124.2 | passes 19 |
| sign-off, `bank` | fails hold -1.5 | passes 19 | passes 19 | passes 19 |

Sign-off's worst slacks (slow setup, fast hold) at f0aeef6:

```
stack_b-planner-lsu          SS setup 12.6 (rsp_flit_q[55]/D)    FF hold 10.7 (rsp_flit_q[51]/D)
stack_b-planner-lane_ft      SS setup 11.8 (ft_bank_cmd_flit_e2[1]) FF hold 11.4
stack_b-planner-bank         SS setup 18.0 (rsp_flit[10])        FF hold 2.1 (cmd_flit_q[9]/D)
stack_b-planner_drop-lane_ft SS setup 9.1                        FF hold 12.1
stack_b-planner_drop-bank    SS setup 19.3                       FF hold 1.2 (rsp_credit_q/D)
```

The repair after global routing of the stack B `lsu` took out 6 buffers,
against 257 in the fourth run. The `bank` meets hold by 2.1 and 1.2 ps, and
its budgets are those of the fourth run, so the 3.6 ps it gained on
`cmd_valid` come from the flow and the placement, not from a fix aimed at it.

## Die level

| check | stack B, f0aeef6 | after the drop, f0aeef6 |
|---|---|---|
| bumps matched, `read_3dbx` compared / differing | 2172 of 2172, 4344 / 0 | 2252 of 2252, 4504 / 0 |
| bump over pin, before and after routing | 4269 | 4461 |
| die tops: unrouted, DRC, antenna | 0, 0, 0 | 0, 0, 0 |
| undriven partition inputs | 0 | 0 |
| bond ports failing, either die, either corner | 0 of 1190 | 0 of 1270 |
| worst interface setup (slow) / hold (fast) | +37.7 memory / +19.0 memory | +36.6 memory / +19.4 memory |
| routed clock check | pass, 5.5 ps to spare | pass, 5.4 ps to spare |
| internal setup / hold, compute | +211.1 / +18.1 | +250.1 / +22.6 |
| internal setup / hold, memory | +349.2 / +20.1 | +320.1 / +24.6 |
| interface length | 110,925 um (64.2% below 309,907) | 117,346 um |
| replay | | 4273 kept, 0 moved, 192 added |
| both dies equal their RTL (`make equiv`) | pass, swap and drop refused | pass with `CHECK_BITS=1` |

The compute die's internal setup fell from +240.8 ps in the fourth run to
+211.1 ps, on the same kind of path (`u_rf.g_macro[1]` to
`g_elem[2].product[31]` of lane 0). Read on the routed `lane_ft` alone, the
register file's clock arrives 17.7 ps later than in the fourth run and the
data path is 12 ps longer, while the budgets and pins are the same. The
only flow change that touches the lane is the 93 buffers at its port pins,
so this is a new placement and tree of the same block, moving the internal
figure by 30 ps. That is far above the 2.5 ps that the baseline's lane
spread over its five rebuilds, which changed only the clock uncertainty. So
the bar stays missed, now by 37.7 ps, and the fourth run's 8.0 ps is the
best figure. After the drop the compute die reads +250.1 ps from blocks of
the same flow.
