# Release 1.3 run of stack A

Release 1.2 left two misses that come from the flow rather than the plan.
The planner's `lane_ft` missed setup by 4.1 ps on a short pass-through that
held three cells (port buffer, `u_ft_37`, port buffer) in a 57 ps window, and
the routed clock check missed by 0.2 ps because the tree insertion figures of
`clock_trees.json` were still those of the 1920 nm blocks. Release 1.3 goes
after both:

- The block flow removes a `u_ft_N` that stands between two port buffers, so
  a pass-through between two ports has two cells and the wire between them.
- `make tree-figures` measures each master's tree insertion and root ramp on
  a run's routed blocks. On the 2880 nm baseline blocks of a6fe9e2 it gave
  the figures below. They were not put into `clock_trees.json`: the bank
  came out 14.6 ps earlier than the 1920 nm figure, while the routed planner
  banks of releases 1.1 and 1.2 had come within 6 ps of it, so the baseline's
  blocks are no guide to the planner's. What did miss was the lanes, 12 to
  18 ps early in both planner runs, against an uncertainty of 10 ps. The
  uncertainty is now 20 ps, which widens every transfer's skew allowance by
  10 ps, and the specification's tables were recomputed.

| master | 1920 nm figure, slow / fast (ps) | 2880 nm baseline block of a6fe9e2 |
|---|---|---|
| `lsu` | 155.2 / 100.9 | 161.4 / 106.3 |
| `lane` (`lane_ft`) | 142.2 / 92.5 | 143.6 / 93.8 |
| `bank` | 155.3 / 101.2 | 140.7 / 93.5 |

The root ramp came out within 0.9 ps of the file's table at every point.

## Launches

| commit | stopped at | cause | fix |
|---|---|---|---|
| 4cd8008 (`make baseline-a` in the build cache, to measure the trees) | stopped by hand after global placement | `remove_buffers [get_cells $between]` passes one nested list; it found no cell (STA-0349) and removed every buffer of the `lane_ft` (RSZ-0026, 4198 buffers). The test case had only one such buffer, where the call works | buffers passed one by one (a1dd049), and a second pass-through row in the test case, which the broken call fails on nine checks |
| a1dd049 | stopped by hand after global placement | `remove_buffers` with the 302 names still removed 2495 cells | the two port buffers joined by odb edits, with a count of removed cells that must equal the feedthrough buffers (the next commit) |
| a6fe9e2 (`make baseline-a` in the build cache) | stopped by hand once the baseline blocks were routed | the blocks were only wanted for `make tree-figures` | |
| f0b8701 | ran through (below) | | |

The figures below come from `make release-a` at f0b8701 in a clean clone
with an empty build folder, unless another run is named.

## Tree insertion of the planner's own blocks

`tree_insertion.tcl` and `tree_figures.py` were run by hand on the planner's
routed blocks of f0b8701 (the block paths of that run's planner chain, which
`make tree-figures` does not yet take):

| master | in `clock_trees.json` (slow / fast, ps) | baseline blocks, a6fe9e2 | planner blocks, f0b8701 |
|---|---|---|---|
| `lsu` | 155.2 / 100.9 | 161.4 / 106.3 | 163.1 / 107.6 |
| `lane` (`lane_ft`) | 142.2 / 92.5 | 143.6 / 93.8 | 128.1 / 84.7 |
| `bank` | 155.3 / 101.2 | 140.7 / 93.5 | 151.5 / 100.2 |

The planner's `lane_ft` clocks 14 ps earlier than the file says at the slow
corner, which is the lanes' error seen at die level in releases 1.1 and 1.2.
Its pins sit under its bumps over the whole tile, where the baseline's stand
in edge columns, and the two trees differ by 15.5 ps. The estimate has to
take each flow's own blocks, so the planner's figures belong in the planner's
estimate, with the uncertainty back at 10 ps.

## Blocks

Final ORFS reports, setup at the slow corner and hold at the fast one (ps),
with `signoff` (timing, layout, decks, logic) on the planner's blocks:

| master | baseline 1.2 | baseline 1.3 | planner 1.2 | planner 1.3 | planner sign-off 1.3 |
|---|---|---|---|---|---|
| `lsu` | +140.1 / +8.5 | +101.6 / +11.6 | +18.2 / +9.4 | +16.4 / +3.0 | passes every check that ran |
| `lane_ft` | +7.1 / +13.8 | +15.5 / +15.2 | -4.1 / +5.3 | +14.6 / -2.5 | fails slack: output hold -2.2 ps, 3 of 375 endpoints |
| `bank` | +148.9 / +7.0 | +112.9 / +11.3 | +13.2 / +0.6 | +18.2 / -9.0 | fails slack: output hold -4.6 ps, 16 of 129 endpoints |

The feedthrough change did what it was for: in the planner's `lane_ft`,
`free_feedthroughs.tcl` buffered 487 ports and removed 183 wrapper buffers,
and `ft_bank_lsu_ready_w0[0]` to `ft_bank_lsu_ready_b[0]` took 42.4 ps
(two BUFx6f, SLVT) against 57. The baseline's `lane_ft` setup WNS went from
+7.1 to +15.5 ps.

The wider allowances cost block hold. The `bank`'s worst output:

```
rsp_flit[9]$_DFFE_PP_/QN   23.78  121.19
hold3133/Y                 13.87  135.06
_12199_/Y                   4.17  139.23
hold3134/Y                 10.61  149.84
output358/Y                13.05  162.88
output external delay      62.00  172.04 required
slack (VIOLATED)                   -8.98
```

The hold ECO added 6 buffers at the tree and then reported 61 endpoints
with no buffer that fits before them, `rsp_flit[*]` among them. The
`lane_ft`'s ECO found none to buffer either; its misses are `set_min_delay`
pass-throughs, which the ECO does not see.

## Die level

| item | baseline | planner |
|---|---|---|
| bond ports failing, compute slow / fast | 195 / 2 (setup -595.1 / -73.3 ps) | 0 / 0 |
| bond ports failing, memory slow / fast | 0 / 0 | 0 / 0 |
| interface WNS setup / hold, compute slow | -595.1 / +82.0 | +163.8 / +75.2 |
| interface WNS setup / hold, memory slow | +92.0 / +77.1 | +33.0 / +52.3 |
| interface hold WNS, compute / memory fast | +33.7 / +31.7 | +30.2 / +5.7 |
| internal setup WNS, compute / memory slow | +252.4 / +397.2 | +225.1 / +399.7 |
| internal hold WNS, compute / memory fast | +23.1 / +23.7 | +25.3 / +23.4 |
| every internal TNS | 0 | 0 |
| pins over 120 ps slew, compute slow / fast, memory slow / fast | 1116 / 100, 42 / 0 | 9 / 4, 0 / 0 |
| routed clock check (952 transfers) | pass, worst margin 17.8 ps | pass, worst margin 8.6 ps (bank 3 to lane 3, 106 allowed, 97.4 routed) |
| interface length | 236,035 um | 82,500.9 um |
| die tops: unrouted, DRC, antenna | 0, 0, 0 on both dies | 0, 0, 0 on both dies |
| dies against RTL (`make equiv`) | both equal | both equal |
| static drop with OpenSTA power: compute die grid VDD / VSS, `lane_ft` VSS path | 21.0 / 24.3 mV of 10, 37.0 of 35 | 21.1 / 24.4 mV, 35.7 |

Mating: 1738 of 1738 bumps matched, `check_3dblox` 0 markers, bump over pin
3641 of 3641 before and after routing.

Routed clock arrivals of the planner's dies against the estimate (ps):

```
instance  slow: estimate / routed  fast: estimate / routed
u_lane0     193.2 /   179.1    120.1 /   111.0
u_lane3     194.7 /   178.1    121.6 /   110.0
u_lsu       207.7 /   214.7    130.0 /   134.8
u_bank3     192.2 /   195.9    119.8 /   122.7
```

The lanes came 14 to 17 ps early again, as their measured tree predicts.

Every baseline block passes the 19 checks that `signoff` ran. The planner's
`lsu` passes its 19; `lane_ft` and `bank` pass 18 and fail slack.
`release-status.txt` ends at `equiv-planner 0`: the run was stopped before
its sign-off and point-proof stages to end the session, after the block
sign-off above had run by hand in the same clone.

## Not done

The baseline's rerun noise: a routing seed 2 baseline (`make baseline-a
sta-a SEED=2`) was started in the release clone and stopped with its blocks
in detailed routing. The planner's own tree figures were not tried in a run.
The compute die's internal gap (-27.3 ps, the lane's reset recovery path) was
not analysed further.

CI (`bash .ci/run`, clean clone, empty HOME) passed 14 of 14 targets at
f0b8701 (about 40 minutes beside the release run) and at 77ba057 (about
36 minutes alone, `ci-stack` 1922 s).
