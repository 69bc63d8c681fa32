# Netlist drop at full size on stacks A and B

The drop sets `CHECK_BITS=1` on every lane link, which adds 8 check bits to
each lane's read and write operand buses (`rd_data` 88 to 96, `wr_data` 68 to
76). Each stack's planner replayed the decision file of its run before the
drop, and each baseline was rebuilt from its own script on the new netlist
with the same floorplan.

## Launches

| commit | clone | what | outcome |
|---|---|---|---|
| 0916587 | drop-a | `make planner-a STACK_PLAN_ONLY=1`, then `make drop-baseline-a` and `make drop-planner-a` side by side | planner: every stage passed but the comparison, which ran before the baseline's dies were routed |
| 19d70a9 | drop-b | `make release-drop-baseline-b` and `release-drop-planner-b`, replaying the second stack B run of 0916587 | planner: the same memory die hold misses and clock check miss as the run it replayed |
| ab47e0a | r3 | `make planner-b`, then `make drop-planner-b` replaying it, with the corner-scaled hold bound | see "Second stack B run" and below |
| ab47e0a | r3 | `make planner-a STACK_PLAN_ONLY=1` and `make drop-planner-a` | stopped by hand in detailed route, because nine routers and two die routes had pushed the machine 15 GB into swap |

Stack A after the drop is therefore the 0916587 run, planned before the hold
bound was scaled by the corner ratio. On its floorplan exports the ratio of
0.43 changes the hold split of 37 of its 952 transfers before the drop, so
the planner of ab47e0a would write a different stack A plan.

## Replay

| check | stack A (0916587) | stack B (19d70a9, replaying 0916587) |
|---|---|---|
| kept signals (`kept_signals.py`, pins and bumps before and after) | 3645 kept, 0 moved, 160 added, 0 removed | 4273 kept, 0 moved, 192 added, 0 removed |
| signals kept on a site that is no longer the cheapest (reason `replay`) | 244 | 332 |
| check bits left on a poor site | none | none |
| `d2dcheck`, `read_3dbx` | 1802 of 1802 matched, 3604 compared, 0 differing | 2252 of 2252 matched, 4504 compared, 0 differing |
| bump over pin before and after routing | 3801 of 3801 | 4461 of 4461 |

The kept-signal check was seen to fail on a copy of the stack A plan with
`bank_ready` moved ("moved pin lane_ft bank_ready ... 3644 kept, 1 moved",
exit 1).

Only the baseline kept a block from its run before the drop: its `lsu`, whose
parameters do not name `CHECK_BITS` and whose budget file was byte for byte
the same. The planner's `lsu` was hardened again in both stacks, because the
check logic lengthens the bank's estimate behind the LSU link ports. For
stack B's `cmd_flit[0]` the split went from 706 / 435 to 695 / 446 ps, and
562 lines of the `lsu`'s budget changed. The first comparison of the
netlists also failed on Yosys's source paths, which differ between clones;
the check now leaves them out.

## Stack A after the drop, planner (0916587)

| die, corner | bond ports failing | interface setup / hold | internal setup / hold | internal TNS |
|---|---|---|---|---|
| compute, slow | 0 of 1016 | +171.6 / +78.0 | +247.2 / +56.4 | 0 / 0 |
| compute, fast | 0 of 1016 | +313.8 / +25.6 | +566.5 / +21.4 | 0 / 0 |
| memory, slow | 0 of 1016 | +36.5 / +58.2 | +375.7 / +54.8 | 0 / 0 |
| memory, fast | 0 of 1016 | +114.8 / +7.4 | +743.8 / +24.5 | 0 / 0 |

Routed clock check: pass, worst margin 1.5 ps (`d2d_lane3_bank_ready`, 99
allowed, 97.5 routed). Interface routed length 79,949.3 um. Die tops 0
unrouted, 0 DRC, 0 antenna, no undriven input. Both dies equal their RTL with
`CHECK_BITS=1`, and the planted swap and drop are refused on each die.
Blocks, final ORFS reports: `lsu` +10.9 ps setup, `lane_ft` +12.6, `bank`
+15.8 with output hold at -2.0 ps on two ports (the flow's own report; see
the known issues).

## Stack B after the drop, ratio 1 (19d70a9)

| die, corner | bond ports failing | interface setup / hold | internal setup / hold |
|---|---|---|---|
| compute, slow | 0 of 1270 | +114.9 / +71.3 | +252.6 / +54.1 |
| compute, fast | 0 of 1270 | +311.2 / +23.6 | +577.8 / +21.3 |
| memory, slow | 0 of 1270 | +36.5 / +29.8 | +335.9 / +53.9 |
| memory, fast | 66 of 1270 | +99.0 / -29.8 | +713.4 / +20.3 |

The misses are those of the run it replayed: bank 0's and bank 1's response
outputs at the fast corner (`bank` block hold -42.2 ps), and the routed clock
check, worst -1.8 ps on `d2d_lane2_bank_ready`.
