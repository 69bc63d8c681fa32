# Release 1.0 run of stack A

The release run is commit f648954, from a clean clone with an empty build
folder (`/tmp/release-f648954`, build in
`/var/cache/elpasolite-d2d/release-f648954`), started with one target:

```
git clone /work/main /tmp/release-f648954
ln -s /var/cache/elpasolite-d2d/release-f648954 /tmp/release-f648954/build
make release-a
```

`make release-a` ran the baseline (4 cores a block) and the planner chain
(9 cores) side by side, then the drop analysis, die equivalence, block
sign-off and the bank's point proof of both. A first launch from commit
869ade1 stopped at synthesis of both flows' `lane_ft`: the new check that
allows a reset's hold cut looked for `u_reset.*`, and under the wrapper the
synchronizer is `u_core.u_reset.*`. CI caught the same fault in `ci-stack`.
Commit f648954 fixed the name match and the run was started again.

The blocks took 41 minutes (planner) and about 35 (baseline), each die top
about 12.

## Stage exits (`release-status.txt`)

| stage | exit | note |
|---|---|---|
| baseline-a | 0 | |
| sta-a | 0 | |
| clock-check-a | 2 | fails, see below |
| length-a | 0 | |
| check-driven-a | 0 | |
| planner-a | 2 | every step passed up to `clock-check`, which failed; the chain then skips length and comparison |
| planner-a-compare | 2 | the same |
| ir-baseline, ir-planner | 2 | the compute die grid misses, see below |
| equiv-baseline, equiv-planner | 0 | both dies equal their RTL in both runs |
| signoff-baseline, signoff-planner | 2 | stopped by hand, see "Sign-off" |
| equiv-points-baseline | 2 | stopped by the same hand kill |
| equiv-points-planner | 0 | the bank's two points proved |

The planner's interface length was then run by hand on the same folder
(`make length STACK=stack_a RUN=.../build/stack/stack_a/run`), because the
chain skips it after a failed step.

## Blocks

Final ORFS report, slow corner for setup, fast for hold, 5% derate:

| master | baseline setup / hold WNS (ps) | planner setup / hold WNS (ps) | router DRC |
|---|---|---|---|
| `lsu` | +230.7 / +9.3 | -7.7 / +6.4 (TNS -10.0) | 0 |
| `lane_ft` | +29.5 / +15.0 | +5.0 / +12.3 | 0 |
| `bank` | +246.2 / +9.2 | +4.9 / +6.3 | 0 |

The planner's `lsu` misses setup on `rsp_flit[66]`, a bond input from a bank
with a share of 402 ps (`set_input_delay -max 848`). Hold repair put eight
BUFx2 stages (about 330 ps at the slow corner) on the port for a 12 ps hold
share, which the path then could not spare. The same port had +2.9 ps at
4603d8a and -0.03 ps when that `lsu` was routed again with the slew margin.

## Die tops

Both runs' die tops route with 0 unrouted nets, 0 DRC markers and 0 antenna
violations, and the routed netlists have every partition input driven
(`check_driven`: compute die 1857 input pins, memory die 444, 0 undriven).
The planner's assembly mates 2554 of 2554 bumps, `read_3dbx` agrees on 5108
positions, `check_3dblox` gives no marker and bump over pin passes 3641 of
3641 on the routed blocks and on the routed dies.

![baseline compute die](img/stack_a_release_baseline_compute_die.png)
![baseline memory die](img/stack_a_release_baseline_memory_die.png)
![planner compute die](img/stack_a_release_planner_compute_die.png)
![planner memory die](img/stack_a_release_planner_memory_die.png)

## Flat STA

| die, corner | run | failing bond ports | interface setup / hold WNS (ps) | internal setup WNS, TNS | internal hold WNS, TNS |
|---|---|---|---|---|---|
| compute, slow | baseline | 192 | -542.1 / +83.3 | +217.4, 0 | +55.3, 0 |
| compute, slow | planner | 0 | +196.1 / +98.0 | +268.9, 0 | +54.4, 0 |
| compute, fast | baseline | 1 | -22.1 / +11.7 | +538.2, 0 | +4.0, 0 |
| compute, fast | planner | 0 | +295.3 / +28.3 | +575.1, 0 | +20.5, 0 |
| memory, slow | baseline | 0 | +214.5 / +76.6 | +433.0, 0 | +53.6, 0 |
| memory, slow | planner | 0 | +19.2 / +69.9 | +382.9, 0 | +54.0, 0 |
| memory, fast | baseline | 0 | +401.0 / +30.2 | +726.9, 0 | +20.0, 0 |
| memory, fast | planner | 0 | +103.2 / +28.8 | +725.4, 0 | +17.7, 0 |

Each bond port is timed against the registers of its own partition copy,
with the other die as its budget and the transfer's planned skew. The
baseline's internal fast hold is met now (+4.0 ps against -22.0 at
c76779a), because its clock enters at the middle of the die.

Pins over the blocks' electrical limits at the die level (120 ps slew; no
capacitance or fanout violation):

| die | baseline slow / fast | planner slow / fast |
|---|---|---|
| compute | 1397 / 270 | 102 / 11 |
| memory | 44 / 2 | 3 / 2 |

In the planner's compute die the worst are the partitions' reset input
buffers (252 ps at lane 3) and the clock root buffers (205 ps at the `lsu`),
both at the end of an unbuffered die-top wire, and hold buffers on lane
channel inputs. In the baseline most are the die-top feedthrough hops.

## Clock arrival

Mean register clock arrival from each die's clock entry (ps), routed against
the estimate the budgets used:

| instance | slow, estimate / routed | fast, estimate / routed |
|---|---|---|
| `u_lsu` | 181.0 / 251.2 | 126.7 / 175.7 |
| `u_lane0` | 164.5 / 207.1 | 114.8 / 144.3 |
| `u_lane1` | 155.1 / 188.5 | 105.4 / 127.4 |
| `u_lane2` | 164.5 / 178.5 | 114.8 / 118.4 |
| `u_lane3` | 168.0 / 194.0 | 118.3 / 132.4 |
| `u_bank0` | 162.9 / 204.1 | 108.8 / 134.5 |
| `u_bank3` | 162.9 / 226.7 | 108.8 / 154.7 |

`check_clock` fails in both runs. In the planner's, every transfer sees
more skew than it was given, worst `d2d_lane3_bank_ready` (bank 3 to lane 3,
59 ps allowed, 108.0 ps routed at opposite corners); in the baseline's the
worst is 185.1 ps against its single 68 ps. The estimate is low by 14 to
70 ps an instance. Measured with the blocks' own trees (ideal clock port,
slow corner: planner `lsu` 161.6, `lane_ft` 129.2, `bank` 151.6 ps), the
die-level part is 49 to 90 ps, against the 13 to 26 ps the wire model gave.
The model leaves out the package driver, the slow ramp that the unbuffered
die wire gives each partition's clock root (205 ps at the `lsu`), and the
route's detours around the pads. Planning again with the routed arrivals
(`d2dplan plan --clocks run/sta/clocks.routed.json`, same exports) gives
skews of 74 to 108 ps, takes up to 34 ps from a die's setup share and adds up
to 49 ps to a hold share, so the blocks would have to be hardened again.

### Second pass with the routed arrivals

We ran the planner chain once more outside the release, from commit 245ad7c
(`STACK_CLOCKS` gives the plan measured arrivals), on a copy of the release's
work folder (`build/stack/stack_a_pass2`), with the planner's routed arrivals
of this run as the clock file. The plan gave skews of 74 to 108 ps, and every
master was hardened again:

| master | first pass setup / hold WNS (ps) | second pass setup / hold WNS (ps) |
|---|---|---|
| `lsu` | -7.7 / +6.4 | -22.7 / +7.8 (TNS -52.9) |
| `lane_ft` | +5.0 / +12.3 | +8.3 / +4.9 |
| `bank` | +4.9 / +6.3 | +4.8 / -6.7 |

The larger hold needs cost the blocks their setup and hold margins, so a
budget that covers the routed skew does not close either. The skew itself has
to shrink, which needs buffers in the die-level clock.

Both die tops of the second pass routed clean (0 open nets, 0 DRC, 0
antenna), every partition input is driven, and flat STA met every bond port
on both dies at both corners (worst: compute slow setup +85.6 ps, memory fast
hold +6.3 ps; internal compute +266.8 / +16.4 ps, memory +395.5 / +17.6 ps,
every TNS 0). The routed arrivals came within 2.3 ps of the first pass's, so
the estimate problem is solved by measuring once. `check_clock` still fails,
by 2.0 ps at worst on 304 transfers (bank 1 to `lsu`, 106 ps allowed, 108.0
routed), because the arrivals moved by that much between the passes and the
plan took them with no margin.

## Interface length

| run | compute die (um) | memory die (um) | total (um) |
|---|---|---|---|
| baseline | 171,810 | 61,743 | 233,553 |
| planner | 67,258 | 10,447 | 77,705 |

The planner's is 66.7% below the baseline's (bar: at least 15%).

## Drop analysis at 3.6 W/mm2

Partition grids pass (at most 17.7 mV of 20 with OpenSTA power, 5.4 mV at the
design figure), the memory die grid drops 0.07 mV of 4 and the bond
estimate 0.15 mV of 1. The compute die grid drops 241 mV on VDD at the
design figure against its 10 mV share, the most over the `lsu`, which has no
pad above it, so every path misses 35 mV. The release flow has no M9 straps
(`DIE_M9_STRAPS=0`).

## Sign-off

An early run of `make signoff-blocks` on the release's blocks failed
`crossings` on every block (the new reset budget makes `rst_n` an
asynchronous input with no `[[crossing]]` entry) and `structure` on both
`lane_ft` (228 constant tie outputs not listed). Commit 76de58d lists the
reset crossing and the tie outputs in the stack A configurations. The
release's own sign-off stages, which would have used the old
configurations, were stopped by hand, and sign-off ran again in a fresh
process from a clone of 76de58d on the same blocks
(`build/signoff/76de58d-*`):

| block | baseline | planner |
|---|---|---|
| `lsu` | SIGNOFF PARTIAL, 19 passed | SIGNOFF FAIL, 18 passed, slack fails (setup -7.6 ps on `rsp_flit[66]`, 2 of 3369 endpoints) |
| `lane_ft` | SIGNOFF PARTIAL, 19 passed | SIGNOFF PARTIAL, 19 passed |
| `bank` | SIGNOFF PARTIAL, 19 passed | SIGNOFF PARTIAL, 19 passed |

PARTIAL means every check of the groups run passed and power and ir stay
open, because no bench drives a single block. Electrical passes on every
block, the planner's `lsu` included, so the 20% slew margin cleared the
4603d8a failure. `make equiv-points` proved the bank's two points that the
`rtl` check leaves to random simulation, in both runs (the baseline's run by
hand after the hand kill).

## Not run

The baseline's seeds 2 and 3 (`make release-seeds-a`) were started beside
the checks. Seed 2 gave every flat STA figure of both dies at both corners
the same to 0.1 ps and the same interface length (233,553 um) as seed 1; its
`clock-check-a` failed as seed 1's did, which stopped that make call before
`length-a`, so the length was run by hand. Seed 3 gave the same flat STA figures to 0.1 ps as well; its length was not run, for the same reason, before the stop. The planner's comparison step
(`compare.py`) did not run. No DRC deck ran on a die top, and the die tops
were not given to `signoff`.
