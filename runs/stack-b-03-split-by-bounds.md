# Fourth run of stack B: uncertainty and the hold split by bounds

`make planner-b NUM_CORES=9` ran at fd36ac7 in a clean clone with an empty
build folder. Two changes went into it against the third run (ab47e0a):

- The planner's clock estimate of stack B takes 15 ps of uncertainty, not
  10. The third run's banks arrived 7.8 to 13.1 ps after the estimate at the
  slow corner, and its worst transfer saw 12.6 ps or more over its estimated
  skew. The baseline's file keeps 10 ps, as frozen.
- Inside one die, a transfer's hold share goes to the stages in proportion
  to their bounds instead of their data path (design review row 22). On the
  exports of this run the `lane_ft` pass-throughs' minimum delays fall from
  33.5 to 24.9 ps on average and from 59 to 35 ps at most, and the `lsu`
  outputs' hold shares rise from 64.5 to 67.6 ps on average (the same
  exports planned by the c1a625d planner, which splits by data path).

The block flow also writes its final report with the SPEF read for each
corner (run record "Block flow: the final report's parasitics"), and the die
tops of a run are routed side by side. Blocks took about 55 minutes on
3 cores each, with the baseline of stack B, two lane experiments and the
drop of stack A sharing the machine.

## Die level

| check | third run (ab47e0a) | fourth run (fd36ac7) |
|---|---|---|
| bumps matched, `read_3dbx` differing | 2172 of 2172, 0 | 2172 of 2172, 0 |
| bump over pin, before and after routing | 4269 of 4269 | 4269 of 4269 |
| die tops: unrouted, DRC, antenna | 0, 0, 0 | 0, 0, 0 |
| undriven partition inputs | 0 | 0 |
| bond ports failing, both dies and corners | 0 of 1190 | 0 of 1190 |
| compute slow, interface setup / hold | +63.4 / +64.2 | +24.8 / +63.4 |
| memory slow, interface setup / hold | +36.3 / +29.5 | +35.9 / +22.7 |
| memory fast, interface hold | +16.4 | +16.5 |
| internal compute, setup slow / hold fast | +236.9 / +21.0 | +240.8 / +22.0 |
| internal memory, setup slow / hold fast | +315.9 / +18.2 | +340.5 / +23.6 |
| routed clock check | fail, -2.6 ps, 324 transfers over | pass, worst margin 5.5 ps |
| interface routed length | 108,341 um | 113,846 um |

The clock check, from `check_clock.py`:

```
instance  slow: estimate / routed  fast: estimate / routed
u_lsu       228.7 /   230.1    144.4 /   142.8
u_bank2     194.0 /   202.9    119.8 /   126.0
u_bank4     198.7 /   205.1    124.4 /   128.1
transfers 1190, worst skew margin 5.5 ps at d2d_lane2_bank_ready (u_bank2 to u_lane2: allowed 94, routed 88.5)
check_clock: pass
```

The banks still arrive 3.7 to 8.9 ps after the estimate at the slow corner,
now inside the uncertainty. `make tree-figures` on this run's routed blocks
gives `lsu` 164.9, lane 148.7 and bank 151.9 ps at the slow corner, within
1.4 ps of the committed figures, so the lateness is in the die-level part of
the estimate and not in the trees. The compute die's interface setup fell from
+63.4 to +24.8 ps at the slow corner. The wider allowances take 5 ps from
every transfer's setup split, and the `lsu`'s outputs carry more hold
buffers with the split by bounds; which path sets the +24.8 ps was not
read.

## Blocks

| block | final ORFS report, setup / hold (ps) | `signoff` in a fresh process |
|---|---|---|
| `lsu` | -6.5 (TNS -11.2) / +4.4 | fails output setup by 0.4 ps on `cmd_flit[41]`, 1 of 266 endpoints |
| `lane_ft` | +12.4 / +11.0 | timing passes |
| `bank` | +18.6 / -0.2 (TNS -0.2) | fails hold by 1.5 ps on `cmd_valid` to `cmd_valid_q`, 1 of 2352 endpoints |

The `lane_ft`, which missed output hold by 7.9 ps in the third run, now
meets it. The `lsu`'s miss moved to `cmd_flit[41]`, whose hold share rose
from 68 to 85 ps with the split by bounds, inside a setup share of 458 ps.
Its hold repair put six BUFx2 on the path, 252 ps at the slow corner:

```
 74.37  294.94 ^ cmd_flit[41]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_SL)
 43.69  341.59 ^ hold8561/Y (BUFx2_ASAP7_75t_R)
 30.52  372.18 ^ hold6376/Y (BUFx2_ASAP7_75t_R)
 52.57  425.21 ^ hold8562/Y (BUFx2_ASAP7_75t_R)
 44.53  518.39 v hold8563/Y (BUFx2_ASAP7_75t_R)
 47.15  565.81 v hold6377/Y (BUFx2_ASAP7_75t_R)
 33.86  648.62 v hold6378/Y (BUFx2_ASAP7_75t_SL)
-792.00  644.78   output external delay
  -6.51   slack (VIOLATED)
```

That is a ratio of fast to slow delay well under the 0.43 the bound assumes
(design review row 24). The `bank`'s miss is a bond input whose capture
flop clocks 17 ps after the reference register, and routing took the 20 ps
hold margin that repair had left. The flow's final report now shows that
miss (-0.2 ps), as sign-off does (-1.5 ps).

A hold ECO after detailed routing, on extracted parasitics, was written and
tried on a copy of this `bank`. Its incremental detailed route, from the
routed database in a session of its own, failed with guide errors on
untouched nets, so it did not go into the flow.

## Not run or open

Stack B's baseline was rebuilt beside this run (see "Stack B's baseline at
c1a625d"), so the comparison step of the chain failed for want of the
baseline's figures and was judged by hand.

Pictures of this run's dies: `img/stack_b_planner_compute_die.png` and
`img/stack_b_planner_memory_die.png`.
