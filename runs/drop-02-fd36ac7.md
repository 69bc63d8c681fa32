# Netlist drop on stacks A and B at fd36ac7

Both drop runs replay a plan of fd36ac7: stack B's fourth run (`make
drop-planner-b NUM_CORES=6` in the same clone) and a plan-only run of stack
A (`make planner-a STACK_PLAN_ONLY=1`, then `make drop-planner-a
NUM_CORES=4`, in a clean clone of fd36ac7). Every master gained ports or
changed budget, so all three were hardened again in both runs. Neither
baseline was rebuilt: stack A's drop baseline is the one of 0916587, from
the same baseline flow, and stack B's has none. The chains' comparison step
failed for want of a baseline in the clone and was done by hand.

## Replay

| check | stack A | stack B |
|---|---|---|
| `kept_signals.py` | 3645 kept, 0 moved, 160 added, 0 removed | 4273 kept, 0 moved, 192 added, 0 removed |
| reasons of the replay report | 244 kept sites that a free site would now beat, no new reason for an added bit | 332 kept sites, no new reason for an added bit |

## Die level

| check | stack A after the drop | stack B after the drop |
|---|---|---|
| bumps matched, `read_3dbx` differing, `check_3dblox` | 1802 of 1802, 0, 0 markers | 2252 of 2252, 0, 0 markers |
| bump over pin, before and after routing | 3801 of 3801 | 4461 of 4461 |
| die tops: unrouted, DRC, antenna | 0, 0, 0 | 0, 0, 0 |
| undriven partition inputs | 0 | 0 |
| bond ports failing, both dies and corners | 0 of 1016 | 0 of 1270 |
| worst interface setup (slow) / hold (fast) | memory +36.1 / +20.0 ps | compute +11.4 / memory +19.8 ps |
| internal compute, setup slow / hold fast | +248.1 / +21.7 ps | +228.9 / +20.6 ps |
| internal memory, setup slow / hold fast | +374.5 / +24.8 ps | +315.8 / +21.5 ps |
| routed clock check | pass, 1.7 ps to spare | pass, 2.8 ps to spare |
| interface routed length | 81,822 um (baseline 250,256 um at 0916587: 67.3% below) | 119,464 um |
| die equivalence, `CHECK_BITS=1` | both equal, planted swap and drop refused | both equal, planted swap and drop refused |

## Blocks

| block | stack A, own report setup / hold | stack A `signoff` | stack B, own report setup / hold | stack B `signoff` |
|---|---|---|---|---|
| `lsu` | +15.4 / +6.3 | passes 19 checks | -9.9 (TNS -20.5) / -1.5 | output setup -7.2 ps on `cmd_flit[48]` (2 of 266), setup -4.4 ps on `rsp_flit[4]` |
| `lane_ft` | +12.6 / +10.8 | slew 120.2 of 120 ps on `ft_bank_cmd_flit_e2[19]` | +6.6 / +12.0 | slew 124.2 of 120 ps on `ft_bank_rsp_flit_w3[27]` |
| `bank` | +15.5 / +10.6 | passes 19 checks | +14.9 / +4.3 | passes 19 checks |

Stack A after the drop now meets hold on every block, where the 0916587 run
had missed it by 2.8 ps on the `bank`. The `lane_ft` slew pin of stack A is
the same pin as at 0916587 (120.9 ps then); slew is repaired only before
detailed routing. Stack B's `lsu` after the drop misses as before the drop,
by more, on two outputs and on one input path (`rsp_flit[4]`), which was
not traced.

Not run: the drop baseline of stack B, block sign-off of either drop
baseline, the die tops' sign-off.
