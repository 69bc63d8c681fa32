# Compute die grid with M9 straps

The first drop analysis ("Static IR drop on stack A") left the compute die
grid at 66.9 mV against its 10 mV share at the design figure of 1 W/mm2. The
die top had M8 stripes running east and west and M9 only at the pads, so
current reached the middle of the die through the partitions' M7 straps, and
the `lsu`, which has no pad above it, was fed only along the M8 stripes from
lane 0. The die-top flow now builds north-south M9 straps, and this run
routes both die tops of stack A again and repeats every level of the
analysis.

## Change

`flow/die/floorplan.tcl` puts a strap of each supply net in the column gap
east of every supply column, at the supply period (7680 nm) over the whole
die, so the `lsu` gets straps as well. Each strap runs from edge to edge and
drops V8 cuts onto every M8 stripe of its net (commits 269aa8e and 88c9196).
The drop analysis now feeds the compute die at both ends of every strap
instead of at its outermost pad rows, 100 points a net, 20 of them over the
`lsu` (794f529). Both changes are described in `flow/die/README.md` and
`flow/ir/README.md`.

## Strap width

We first built the straps of the specification's estimate, 640 nm, which
fill the 720 nm gap less the M9 spacing. The compute die top then routed
far worse than the baseline's, and we stopped it after the fourth pass:

| detailed routing pass | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| baseline, no straps (violations) | 4983 | 913 | 720 | 67 |
| 640 nm straps | 13996 | 7101 | 6180 | 4918 |
| 440 nm straps | 8564 | 2550 | 2506 | 1360 |

The pads fill M9 between the column gaps, so the gaps are the die top's
only way north or south. A gap holds eight M9 tracks, and a 640 nm strap
takes all of them in half of the gaps. We counted the tracks that the
baseline's routed compute die uses in each supply period (four gaps, 32
tracks) and bump row, with a scratch script on its database. It uses more
than 16 tracks in 36% of these cells and more than 20 in 21%, so a full-width
strap leaves a third of them short.

The strap width is now set by the number of M9 tracks it leaves free on
either side (`DIE_STRAP_FREE_TRACKS`). We measured the drop of each width on
the floorplan databases, which already hold the whole supply grid (the router
does not touch the supply nets), with the partition results of this run:

| free tracks a side | strap width (nm) | compute die grid, design figure, VDD / VSS (mV) | OpenSTA power, VDD / VSS (mV) |
|---|---|---|---|
| 0 | 640 | 5.86 / 6.19 | 29.96 / 31.64 |
| 1 | 440 | 7.44 / 8.05 | 38.02 / 41.18 |
| 2 | 280 | 9.56 / 10.82 | 48.84 / 55.34 |
| 3 | 120 | 14.63 / 18.86 | 72.88 / 96.43 |

One free track a side (440 nm) is the narrowest strap that meets the share,
and it is the default. The floorplan databases and IR results of this table
are in `build/scratch/k0` to `k3` and `build/scratch/ir0` to `ir3`.

## Die tops

Both die tops were built from the baseline's plan and hardened blocks
(`build/die/stack_a/baseline`, read only, linked into the run folder) with `make die-tops STACK=stack_a
RUN=build/die/stack_a/grid DIE_CORES=3`, from commit 88c9196.

| die | M9 straps | unrouted nets | DRC violations | passes | route time | M8 / M9 wire (um) |
|---|---|---|---|---|---|---|
| compute, baseline | none | 0 | 0 | 8 | 17 min on 4 threads | 93814 / 61075 |
| compute, 440 nm straps | 50 VDD, 50 VSS | 0 | 0 | 51 | 48 min on 3 threads | 97700 / 61389 |
| memory, baseline | none | 0 | 0 | 7 | 10 min on 4 threads | 25705 / 31299 |
| memory, 440 nm straps | 39 VDD, 40 VSS | 0 | 0 | 40 | 15 min on 3 threads | 27931 / 30910 |

Both die tops route clean, but they needed about six times as many passes,
and the compute die converged only in pass 51 of the router's 64. From its
log:

```
die top: 100 M9 straps 440 nm wide, 1 free tracks beside each, 6000 V8 cuts onto stripes
[INFO DRT-0199]   Number of violations = 0.
die top route: 0 unrouted nets, 0 DRC violations
```

## Drop

`make ir STACK=stack_a RUN=build/die/stack_a/grid` read the routed die tops
above and the baseline's blocks, from commit 794f529 (the IR changes), with
three partition sessions on one thread each, in 1 minute 13 seconds. The
results are in `build/ir/stack_a_grid`. The earlier figures are those of
"Static IR drop on stack A" on the baseline's own die tops.

| level | share (mV) | design figure, before (mV) | design figure, now (mV) | OpenSTA power, before (mV) | OpenSTA power, now (mV) | verdict now |
|---|---|---|---|---|---|---|
| `lsu` grid | 20 | 1.01 / 1.02 | 1.01 / 1.02 | 5.33 / 4.95 | 5.33 / 4.95 | met |
| `lane_ft` grid | 20 | 0.96 / 0.91 | 0.96 / 0.91 | 16.18 / 14.78 | 16.18 / 14.78 | met |
| `bank` grid | 20 | 0.98 / 0.97 | 0.98 / 0.97 | 7.14 / 9.17 | 7.14 / 9.17 | met |
| compute die grid | 10 | 66.9 / 51.9 | 7.44 / 8.05 | 276.9 / 212.7 | 38.02 / 41.18 | met at the design figure only |
| bond, estimate | 1 | 0.04 | 0.04 | 0.13 | 0.13 | met, not analysed |
| memory die grid | 4 | 0.019 / 0.015 | 0.019 / 0.015 | 0.062 / 0.046 | 0.062 / 0.046 | met |
| memory path | 35 | 68.0 / 52.9 | 8.48 / 9.08 | 284.3 / 222.0 | 45.36 / 50.53 | met at the design figure only |
| worst compute path | 35 | 68.0 / 52.9 (`lsu`) | 8.44 / 9.07 (`lsu`) | 293.1 / 227.5 (`lane_ft`) | 54.20 / 55.96 (`lane_ft`) | met at the design figure only |

Figures are VDD drop / VSS rise. The partition and memory die figures are
unchanged, as they should be. The `lsu` now drops 6.1 mV at its load points
at the design figure, less than the lanes (7.4 to 8.1 mV), because its
straps carry only its own current. From the summary:

```
pass  die       compute design VDD                      7.439 / 10   53.08 mW, partitions u_lane0 7.4 u_lane1 7.4 u_lane2 7.4 u_lane3 7.4 u_lsu 6.1
pass  die       compute design VSS                      8.053 / 10   53.08 mW, partitions u_lane0 8.0 u_lane1 8.1 u_lane2 8.1 u_lane3 8.0 u_lsu 5.9
FAIL  die       compute sta VSS                        41.184 / 10   264.70 mW, partitions u_lane0 41.0 u_lane1 41.2 u_lane2 41.2 u_lane3 41.2 u_lsu 27.1
reach: 18 partition pins reach a pad, 0 do not
46 passed, 8 failed
```

The eight failures are the compute die and the six paths at the OpenSTA
power. At the design figure the compute die keeps 1.95 mV of its share, so
it holds up to about 1.24 W/mm2 if the drop scales with the current. The
design figure is set by `IR_DESIGN_W_PER_MM2` (default 1.0), which now also
appears in the summary's first line, so the run can be repeated at a
measured density.

`make ir-selftest` on this run gave 7 passed, 0 failed. The moved feed point
is now a strap end one pitch east, which lands between the straps and stops
the run ("feed point (3.84, 0.32) um of die compute is not on a VDD pad or M9
strap"). The check of a partition power that PSM did not draw now doubles the
OpenSTA power, because a doubled design power is caught first by the new
density check. `make ir-test` gave 28 passed, 0 failed, with a compute die
fed at both ends of its straps and a summary at 2 W/mm2 over design figures
taken at 1 W/mm2 failing, as it should.

## Checks on bad inputs

The floorplan step refused both bad inputs we gave it, each on a copy of the
compute die's floorplan inputs:

| bad input | what stopped the floorplan |
|---|---|
| bump map with pad columns 1 and 2 swapped, so VSS pads lie east of the VDD column | "VDD strap east of the column at 960 nm (mod 7680) would face VSS pads" |
| `DIE_STRAP_FREE_TRACKS=4` | "no room for a VDD strap at x 1920 nm with 4 free tracks on either side" |

The selftest of the IR flow above ran from commit 6eee390.

## Not run or not checked

* `make ci-stack` was not run, for lack of time. In CI mode it builds no die
  top at all, so it runs none of the changed die-top or IR code, and the
  reduced stack's die tops with straps have not been built.
* Only the baseline's die tops were routed with the straps. The planner
  run's die tops use fewer M9 wires, because its pins lie under their bumps,
  but they were not rerouted.
* The compute die converged late, and only one seed was run. Another seed
  may not converge within 64 passes.
* The baseline's frozen figures (flat STA and interface length) come from die
  tops without straps. The compute die top's M8 wire grew by 4%, and neither
  was measured again.
* The die-top DRC count is the detailed router's own check against the tech
  LEF. No deck was run on the die top. The straps keep 136 nm and 144 nm from
  the pads beside them and are narrower than the 500 nm of the wide-metal
  rule.
