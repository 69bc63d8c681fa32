# Stack A with each flow's own clock trees (5518ed9)

The 1.3 run (f0b8701) met the routed clock check with a 20 ps estimate
uncertainty, but the wider skew allowances pushed the planner's `bank` and
`lane_ft` 4.6 and 2.2 ps short of output hold at block sign-off. Its own
blocks showed why the lanes' estimate was off: the planner's `lane_ft` tree
is 128.1 ps at the slow corner, the baseline's 143.8 ps, and the clock file
held 142.2 ps for both.

This run gives each flow the tree figures of its own routed blocks of
f0b8701 (`clock_trees.json` for the planner, the new
`clock_trees.baseline.json` for the baseline) and takes the uncertainty back
to 10 ps. With those figures the worst error of a transfer's estimated skew
against the f0b8701 routed dies was 8.7 ps (planner, bank 3 to lane 3) and
8.4 ps (baseline, `lsu` to bank 1). Stack A's skew allowances fell from 96
to 109 ps to 89 to 102 ps, and the baseline's single allowance from 109 to
97 ps. Nothing else changed in the planner or the block flow.

## Launches

| commit | what | outcome |
|---|---|---|
| 5518ed9 | `make release-a` in a clean clone with an empty build folder | ran (below) |
| 5518ed9 | `make baseline-a sta-a SEED=2 DIE_CORES=2` in the same clone, to measure rerun noise | stopped after 30 minutes: with nine block routers at about 5.5 GB each the machine's 47 GB would have run out (no swap) |
| 5518ed9 | the same, started again once the release's baseline blocks were done | stopped after its blocks: every seed-2 block's `6_final.def` is byte for byte the seed-1 block's, although `detailed_route` was given `-or_seed 2` |

The routing seed does not change this OpenROAD's result, so
`make release-seeds-a` measures no noise. The noise figures below come from
the baseline's rebuilds instead.

## Blocks

Final ORFS reports (setup slow / hold fast, ps) and `signoff` (timing,
layout, decks, logic; a fresh process for each block) in the same clone:

| master | baseline ORFS | baseline sign-off | planner ORFS | planner sign-off |
|---|---|---|---|---|
| `lsu` | +142.6 / +10.5 | 19 passed, worst +142.5 / +14.9 | +12.3 / +6.8 | 19 passed, worst +15.8 / +12.4 |
| `lane_ft` | +14.4 / +13.5 | 19 passed, worst +14.4 / +16.6 | +15.1 / +1.1 | 19 passed, worst +15.1 / +1.4 |
| `bank` | +147.1 / +10.0 | 19 passed, worst +148.7 / +17.5 | +19.1 / -1.2 (TNS -2.5) | 19 passed, worst +17.9 / +0.7 |

Power and ir stay open in every block (no block bench). The planner's
`bank` passes sign-off's output hold on `rsp_flit[9]` by 0.7 ps, where its
final ORFS report reads -1.2 ps, and the `lane_ft` passes by 1.4 ps on the
pass-through to `ft_bank_cmd_flit_b[3]`. The bank's two equivalence points
that the `rtl` check leaves to random cycles were proved in both runs
(`make equiv-points`, 2 of 2 each).

Tree insertion of the rebuilt blocks (`make tree-figures`, slow / fast, ps)
against the figures the run was planned with:

| master | planner file | planner blocks | baseline file | baseline blocks |
|---|---|---|---|---|
| `lsu` | 163.1 / 107.6 | 163.1 / 107.4 | 160.3 / 105.8 | 160.6 / 106.1 |
| `lane` | 128.1 / 84.7 | 127.3 / 84.4 | 143.8 / 93.9 | 144.2 / 94.2 |
| `bank` | 151.5 / 100.2 | 149.7 / 98.8 | 155.1 / 101.0 | 155.3 / 101.5 |

## Die level

| item | baseline | planner |
|---|---|---|
| bond ports failing, compute slow / fast | 177 / 2 (setup -574.3 / -61.3 ps) | 0 / 0 |
| bond ports failing, memory slow / fast | 0 / 0 | 0 / 0 |
| interface WNS setup / hold, compute slow | -574.3 / +81.5 | +178.9 / +75.8 |
| interface WNS setup / hold, memory slow | +129.7 / +75.1 | +37.6 / +54.8 |
| interface hold WNS, compute / memory fast | +33.4 / +29.5 | +30.7 / +10.9 |
| internal setup WNS, compute / memory slow | +240.9 / +360.6 | +227.2 / +360.6 |
| internal hold WNS, compute / memory fast | +22.2 / +25.9 | +22.2 / +24.5 |
| every internal TNS | 0 | 0 |
| pins over 120 ps slew, compute slow / fast, memory slow / fast | 1119 / 101, 42 / 0 | 9 / 4, 0 / 0 |
| routed clock check (952 transfers) | pass, worst margin 6.1 ps (its single 97 ps allowance, lane 2 to bank 2 routed 90.9) | pass, worst margin 2.7 ps (bank 3 to lane 3, 99 allowed, 96.3 routed) |
| interface length | 235,043 um | 82,136.4 um (65.1% less) |
| die tops: unrouted, DRC, antenna | 0, 0, 0 on both dies | 0, 0, 0 on both dies |
| undriven partition inputs (`check_driven`) | 0 | 0 |

Mating: 1738 of 1738 bumps matched, `check_3dblox` 0 markers, bump over pin
3641 of 3641 before and after routing; the swapped-net, floating-die and
moved-pin copies were each refused. The planner's dies equal their RTL
(`make equiv`, 6 passed with the planted swap and drop refused on each
die).

Planner's routed clock arrivals against the estimate (ps):

```
instance  slow: estimate / routed  fast: estimate / routed
u_lane0     177.8 /   177.5    111.7 /   110.1
u_lane2     177.8 /   174.5    111.7 /   107.3
u_lsu       214.3 /   214.0    136.0 /   134.1
u_bank3     187.3 /   193.9    118.2 /   121.3
transfers 952, worst skew margin 2.7 ps at d2d_lane3_bank_ready (u_bank3 to u_lane3: allowed 99, routed 96.3)
```

The banks' registers clock 4 to 7 ps after the estimate and the memory
die's entry 4.7 ps before it, so the instance error is mostly the split
between the feed and the tree, and the transfers stay inside their
allowance.

## Internal timing and rerun noise

Flat STA's worst internal setup path of the compute die is a lane's
register-file read into a product register, in both flows. The 1.3 record
named a reset recovery path, because the report listed the asynchronous
group first (that path has 858.9 ps); flat STA now sorts the report by slack
(995ba94). The planner's lane has the same cells on that path as the
baseline's, and the difference lies in buffers that timing-driven global
placement adds ahead of an XNOR; no pin, port buffer or budget of the plan
is on the path.

Because the routing seed changes nothing, the baseline's rerun noise is
taken from its three rebuilds whose inputs differ only in the budget SDC
(the skew allowance): a6fe9e2 (blocks only), f0b8701 and 5518ed9. Each
block's internal setup WNS at the slow corner with its routed SPEF, 5%
derate and every port path cut (OpenSTA, ps):

| block | baseline a6fe9e2 | baseline f0b8701 | baseline 5518ed9 | spread | planner f0b8701 | planner 5518ed9 |
|---|---|---|---|---|---|---|
| `lsu` | 408.6 | 363.0 | 363.3 | 45.6 | 395.1 | 307.9 |
| `lane_ft` | 246.4 | 262.3 | 250.7 | 15.9 | 233.6 | 235.5 |
| `bank` | 425.2 | 402.5 | 365.9 | 59.3 | 404.3 | 365.3 |

At the die level the compute die's internal setup WNS is 13.7 ps behind
the baseline's (+227.2 against +240.9 ps), where f0b8701 showed 27.3 ps
(+225.1 against +252.4). The baseline's own compute figure moved by 11.5 ps
between its two die-level rebuilds, and its lane, which sets that figure, by
15.9 ps over three block rebuilds, so the gap lies inside what the baseline
does to itself at the block level and just beyond its two die-level
samples. Three rebuilds are a small sample. The memory die is level
(+360.6 ps in both), although both memory dies lost about 37 ps against
f0b8701 together with their banks. Fast hold inside the dies is level on the
compute die and 1.4 ps behind on the memory die, and every TNS is 0.

The planner's `lsu` came out 55.4 ps below the baseline's at block level
(307.9 against 363.3 ps), beyond the `lsu`'s 45.6 ps spread. It does not
set either die's figure, since the lanes' worst paths have about 70 ps less
slack. Its worst path, `entry_abort[47]` to `host_rsp_data[22]`, carries two
hold buffers (61.5 ps at the slow corner) that the hold repair after the
tree put in for an internal hold path into the same register; the
baseline's copy of that hold path needed none and holds +27.1 ps after
routing. The same pair had 499.5 ps in the planner's f0b8701 block. Without
those buffers the next endpoint would stand about 9 ps behind the baseline
(arithmetic, not re-timed). No pin, port buffer or budget of the plan is on
the path: the pin file and the package budget lines are the same as at
f0b8701, and only bond-port budgets moved by a few ps.

## Drop

`make ir` on both runs repeats the 1.3 figures. The compute die grid drops
17.0 / 19.7 mV (VDD / VSS) of its 10 mV share at the design figure in both,
and 20.9 / 24.3 mV (baseline) and 21.1 / 24.4 mV (planner) with OpenSTA
power, where the VSS path through the `lane_ft` reaches 35.9 and 35.3 mV of
35. Every partition grid (at most 4.9 mV at the design figure), the memory
die grid, the bond estimate and every other path pass. The release target's
`ir-baseline` and the planner's hand run both exit 2 on those misses.

A hand run of the baseline's drop analysis, started while the release was
on its comparison pass, was cut short when the release's own `ir-baseline`
emptied the same folder; the figures above are the release's.

## Release target and CI

`release-status.txt` of the release target ends with every stage run:
`planner-a 2` (its first comparison ran before the baseline was done),
`ir-baseline 2` and `ir-planner 2` (the drop misses above), and 0 for
`baseline-a`, `sta-a`, `clock-check-a`, `length-a`, `check-driven-a`,
`planner-a-compare`, both die equivalences, both block sign-offs and both
point proofs, which repeat the verdicts of the hand runs above.

CI (`bash .ci/run`, clean clone, empty HOME) passed 14 of 14 targets at
995ba94 (26 minutes 23 seconds) and 74a954b (25 minutes 25 seconds), both
beside this run, with `make mutants` now in the background beside `make
ci-stack` (1566 and 1511 s).

## Not done

- The noise estimate rests on three baseline rebuilds at block level and
  two at die level. A larger sample needs rebuilds with a perturbation the
  flow honours, since the routing seed is ignored.
- The hold repair that cost the planner's `lsu` 46 ps of internal setup
  was not traced back to the hold slack that set it off.
- The hold margins on the planner's `bank` outputs (+0.7 ps) and `lane_ft`
  pass-throughs (+1.4 ps) are thin, and the flow's final report of the
  `bank` reads -1.2 ps.
- The compute die grid still misses its share, and the `lane_ft` VSS path
  misses 35 mV with OpenSTA power in both runs.
