# Stacks A and B on the mended RTL at 2560 nm

These are the first layouts of the test stack after the poison flag and the
edge-cleared SRAM inputs went into the RTL and both stacks were frozen again
at 2560 nm with 71680 nm tiles (run records "Poisoned lane results and SRAM
inputs at a reset assertion" and "Stacks A and B frozen again at 2560 nm").
Every run started in a clean clone with an empty build folder.

| run | commit | targets |
|---|---|---|
| stack A | 28e952a | `make release-a RELEASE_BASELINE_CORES=4 RELEASE_PLANNER_CORES=8`, stopped in the baseline's compute die top route (below); the rest in the same clone at 8b8a2db: `make die-tops STACK=stack_a DIE_CORES=6 DIE_DROUTE_END_ITER=20`, `sta-a`, `clock-check-a`, `length-a`, `check-driven`, `planner-a` (the comparison), `signoff-blocks SIGNOFF_RUN=planner` and `=baseline`, `equiv` of the planner's dies, and `make noise-a NOISE_CORES=2` |
| stack B, first | 2403612 | `make release-b RELEASE_BASELINE_CORES=3 RELEASE_PLANNER_CORES=6`, stopped after the planner's clock check failed |
| stack B, second planner run | c2d34bb | `make planner-b NUM_CORES=6 STACK_BASELINE_RUN=` the first run's baseline |

The commits between 28e952a and 8b8a2db change documents, stack B's files and
the make default of the baseline's die-top route passes, none of stack A's
inputs, so the blocks of the first part were kept.

## Stack A

The baseline's compute die top had no pass limit in stack A's settings. After
five passes of about five minutes it still had 4981 markers (15957, 9023,
6713, 5422, 4981), so we stopped it, made 20 passes the make default for
every stack's baseline (stack B's own setting already), and routed both
baseline die tops again. They stopped at 20 passes with 48 (compute) and 2
(memory) markers.

| figure | baseline | planner |
|---|---|---|
| bond ports failing, compute slow / fast | 196 (-472.4 ps) / 1 (-0.4 ps) | 0 / 0 |
| bond ports failing, memory | 0 | 0 |
| compute internal setup (slow) / hold (fast), ps | +236.0 / +19.9 | +211.7 / +26.2 |
| memory internal setup (slow) / hold (fast), ps | +425.0 / +20.8 | +421.0 / +24.1 |
| routed clock check | fails, 324 transfers, worst -23.9 ps | pass, 0.3 ps to spare |
| die tops: DRC markers | 48, 2 | 0, 0 |
| interface routed length, um | 235,422 | 91,090.2 (61.3% less) |
| block sign-off (19 checks each) | pass | pass |
| both dies against their RTL | equal, planted faults refused | equal, planted faults refused |
| undriven partition inputs | 0 | 0 |

```
transfers 952, worst skew margin 0.3 ps at d2d_lane2_bank_ready (u_bank2 to u_lane2: allowed 104, routed 103.7)
transfers 952, worst skew margin -23.9 ps at d2d_lane2_rd_valid (u_lane2 to u_bank2: allowed 96, routed 119.9)
```

The first line is the planner's, the second the baseline's. The planner's
banks came 14 to 15 ps after the estimate at the slow corner, the baseline's
lanes up to 36 ps after its own.

Routed blocks, from their own final reports (setup slow / hold fast, ps, and
instance utilization):

| block | baseline | planner |
|---|---|---|
| `lsu` | +126.9 / +17.8, 70.4% | +8.8 / +17.6, 70.3% |
| `lane_ft` | +15.1 / +17.0, 70.2% | +11.5 / +12.1, 71.2% |
| `bank` | +127.2 / +13.6, 65.2% | +17.1 / +4.6, 65.5% |

After the planner's figures were taken, a comparison rerun of the planner
chain in the same clone (pulled to 8b8a2db, whose later commits had edited
`flow/block/README.md`) found the masters' floorplan key changed and redid
that stage, which removes each master's block folder. It was stopped in the
die floorplans, but the planner's `lsu` and `bank` were gone, so its IR
analysis, die-top sign-off and bank point proofs failed on missing files and
were not run again. The comparison above was made with `flow/stack/compare.py`
on the kept run folders. The baseline's IR analysis passes every path but the
compute die grid (13.0 / 15.2 mV of 10 with OpenSTA power), its bank's three
undecided points were proved, and its die-top sign-off fails layout on the
router markers and the memory die's timing on slack.

The baseline's lane rebuilt at four other clock uncertainties (`make noise-a
NOISE_CORES=2`, beside the other runs):

```
# die figure (ps) reference u8 u9 u11 u12 spread
compute internal_setup_wns_ps 236.0 235.1 240.2 250.3 251.9 16.8
compute internal_hold_wns_ps 19.9 19.2 18.8 22.2 21.4 3.4
```

So the planner's compute die setup (+211.7 ps) is 23.4 ps under the lowest
of the five baseline runs (4.4 ps under at 80640 nm), and its hold is above
them. The worst path of both flows is the lane's register file read into a
product register of element 1 (`u_lane3/u_core/u_rf` to
`g_elem[1].product[25]` for the planner, `product[23]` for the baseline), as
at 80640 nm; the cells along it were not counted. The memory die's setup is 4.0 ps behind the baseline's reference
run, and no bank was rebuilt for a spread.

Routed lanes of stack A, planner (left) and baseline (right), from each
block flow's final placement picture: `img/stack_a_2560_lane_placements.png`.

## Stack B

The first planner run met every bar it reached except the routed clock
check, which failed on 810 of 1190 transfers, worst by 20.4 ps:

```
u_lsu       225.2 /   239.7    141.6 /   152.3
u_bank4     196.6 /   229.0    123.1 /   144.9
transfers 1190, worst skew margin -20.4 ps at d2d_lane4_bank_ready (u_bank4 to u_lane4: allowed 93, routed 113.4)
```

The estimate still took the tree insertion measured on the 80640 nm blocks
(bank 153.0 ps at the slow corner). The banks' trees came about 30 ps later
and the `lsu`'s 14 ps later. `make tree-figures` on that run's blocks gave
bank 175.7, `lsu` 176.2 and lane 148.3 ps, which went into stack B's
`clock_trees.json` (c2d34bb), and the planner ran again. Flat STA of the
first run passed every bond port on both dies at both corners all the same.

The first run's baseline built its blocks. Its `lane_ft` missed setup in its
own final report (-24.2 ps). Its compute die top reached three passes
(11624 markers) in an hour on three threads beside the other runs and was
stopped, so stack B's baseline has no routed dies in this record.

The second planner run passed every check of its chain:

```
d2dcheck: d2d: 2172 matched of 2172 top and 2172 bottom bumps, {}
check_pins: 4269 passed, 0 failed (before and after routing)
die-tops-clean: compute: unrouted_nets 0 drc_violations 0 antenna_violations 0
die-tops-clean: memory: unrouted_nets 0 drc_violations 0 antenna_violations 0
transfers 1190, worst skew margin 0.1 ps at d2d_lane2_bank_ready (u_bank2 to u_lane2: allowed 118, routed 117.9)
```

| figure | first run (2403612) | second run (c2d34bb) |
|---|---|---|
| routed clock check | fails, 810 transfers, -20.4 ps | pass, 0.1 ps to spare |
| bond ports failing, either die and corner | 0 | 0 |
| compute internal setup / hold, ps | +235.4 / +20.3 | +236.8 / +20.3 |
| memory internal setup / hold, ps | +282.1 / +22.3 | +323.2 / +22.7 |
| interface routed length, um | not run | 118,636.8 |
| blocks' own reports, `lsu`, `lane_ft`, `bank` (setup / hold, ps) | +12.2 / +16.7, +13.8 / +13.0, +13.6 / +4.6 | +12.3 / +10.0, +12.7 / +13.0, +16.6 / +0.6 |

In the same clone, `make signoff-blocks STACK=stack_b SIGNOFF_RUN=planner`
passed all 19 checks on each block (worst setup +12.7 ps on `lane_ft`, worst
hold +1.9 ps on `bank`), and `make equiv STACK=stack_b` found both dies
equal to their RTL and refused the planted swap and drop.

## Not run

Both stacks after the drop; stack B's baseline dies and everything that
needs them; the planner's rerun noise and the banks' rerun noise on either
stack; the planner's IR analysis, die-top sign-off and bank point proofs on
stack A (blocks lost, above); IR, die-top sign-off and point proofs on
stack B.
