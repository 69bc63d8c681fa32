# Stack A's planner checks and drop baseline at 0af354f

The build folders of the runs at 28e952a and f117687 were lost with the
machine they ran on. Stack A's planner had never been through its IR
analysis, die-top sign-off and bank point proofs on the current design (its
blocks were lost before, run record "Stacks A and B on the mended RTL at
2560 nm"), and stack A's drop baseline had not routed its die tops (run
record "Stack B's baseline dies and both stacks after the drop at 2560 nm").
So both were built again in one clean clone of 0af354f with an empty build
folder linked under /var/cache:

    make planner-a STACK_PLAN_ONLY=1 NUM_CORES=12
    make drop-baseline-a DIE_CORES=5 NUM_CORES=5
    make planner-a NUM_CORES=5
    make drop-planner-a NUM_CORES=5

then `make signoff-blocks STACK=stack_a SIGNOFF_RUN=baseline_drop`, and on
the planner `signoff-blocks`, `signoff-dies`, `equiv-points`, `ir` and
`equiv`. 0af354f has the planner, block flow and die flow of 28e952a and
f117687; the commits between add the flat STA's package port table and keep
a baseline budget or wrapper netlist whose content is unchanged.

## What was stopped, and why

`NUM_CORES=5` gives each of the three masters one thread (the hardening step
splits the cores by the number of masters), so the planner's blocks spent
about 70 minutes in the first detailed routing pass alone. The drop
planner's figures had been read at f117687 with the same flows, so its run
was stopped in block routing at 14:48 to leave the cores to the others.

The drop baseline's blocks were done by 14:21 with five threads each. Its
compute die top then spent 40 minutes in global routing and about 10
minutes a detailed routing pass:

```
[INFO DRT-0199]   Number of violations = 14492.
[INFO DRT-0267] cpu time = 00:48:22, elapsed time = 00:09:45
[INFO DRT-0199]   Number of violations = 8286.
[INFO DRT-0199]   Number of violations = 5707.
[INFO DRT-0199]   Number of violations = 4316.
[INFO DRT-0267] cpu time = 00:52:05, elapsed time = 00:10:31
```

At that rate its 20 passes take about four hours, more than the time left to
the run, so it was stopped after the fourth pass. The memory die top had
routed clean (0 violations after its fourth pass). So stack A's drop
baseline has no die-top figures in this record either.

## Drop baseline blocks

The blocks came out exactly as at f117687 (own final reports, setup slow /
hold fast):

| block | f117687 | 0af354f |
|---|---|---|
| `lsu` | +126.9 / +17.8 (kept from before the drop) | +126.9 / +17.8 (built) |
| `lane_ft` | +14.2 / +21.7 | +14.2 / +21.7 |
| `bank` | +142.1 / +17.1 | +142.1 / +17.1 |

`make signoff-blocks STACK=stack_a SIGNOFF_RUN=baseline_drop` (timing,
layout, decks and logic in a fresh process): each block passes its 19
checks, with power and ir open as everywhere (no block bench):

```
figures: ... setup_slack_ns=0.01424 hold_slack_ns=0.021674 timed_endpoints=1668 ...
SIGNOFF PARTIAL stack_a-lane_ft (not signed off): 19 passed; open: power, ir; ...
```

Worst setup (SS) / hold (FF): `lsu` +126.4 / +17.8 ps, `lane_ft` +14.2 /
+21.7 ps, `bank` +144.4 / +17.1 ps.

## Stack A's planner

The chain passed every stage but the last. `baseline-compare` failed
because this clone has no stack A baseline before the drop
(`compare: error: figures missing: .../die/stack_a/baseline/sta/compute/slow/summary.txt`),
which is the run at 28e952a and 8b8a2db, so the comparison in the README
stands on that run. Every figure equals the 28e952a run's:

```
d2d: 1738 matched of 1738 top and 1738 bottom bumps, {}
read_3dbx: {'compared': 3476, 'differing': 0}
check_pins: 3641 passed, 0 failed
transfers 952, worst skew margin 0.3 ps at d2d_lane2_bank_ready (u_bank2 to u_lane2: allowed 104, routed 103.7)
total interface_length_um 91090.2
```

| figure | 28e952a | 0af354f |
|---|---|---|
| bond ports failing, either die and corner | 0 of 952 | 0 of 952 |
| compute internal setup (slow) / hold (fast), ps | +211.7 / +26.2 | +211.7 / +26.2 |
| memory internal setup (slow) / hold (fast), ps | +421.0 / +24.1 | +421.0 / +24.1 |
| memory interface setup (slow) / hold (fast), ps | +36.0 / +15.7 | +36.0 / +15.7 |
| package ports, compute, worst setup (slow) / hold (fast), ps | not listed | +466.0 / +21.2, 0 of 192 failing |
| undriven partition inputs | 0 | 0 |

`make equiv` found both dies equal to their RTL and refused the planted
swap and drop (6 passed). `make equiv-points SIGNOFF_RUN=planner`:

```
signoff left 3 points undecided: macros g_store[2].u_ram.g_macro[0].g_256x32.u_ram/wd_in[21], ...
decide_points: 3 of 3 undecided points proved
```

`make ir STACK=stack_a RUN=` the planner run: 50 of 54 checks pass. The four
that fail are the compute die grid's share, as on the baseline:

```
FAIL  die       compute sta VDD                        13.004 / 10   155.90 mW
FAIL  die       compute sta VSS                        15.216 / 10   155.90 mW
FAIL  die       compute design VDD                     14.182 / 10   169.11 mW
FAIL  die       compute design VSS                     16.601 / 10   169.11 mW
pass  path      compute lsu design VSS                 22.150 / 35   compute 16.60 + lsu 5.55
```

`make signoff-blocks SIGNOFF_RUN=planner`: each block passes its 19 checks
(worst setup SS / hold FF: `lsu` +8.9 / +17.7 ps, `lane_ft` +11.5 /
+12.1 ps, `bank` +17.0 / +5.4 ps), as at 28e952a.

`make signoff-dies SIGNOFF_RUN=planner`: logic and layout pass on both dies
(power and ir open, no bench). Timing fails only on the kinds of item that
stack B's planner and both drop runs showed, each now a row of the pending
list with this run's figures:

```
hold/func/FF: -0.008971 ns (at least 0), host_cmd_data[65] to u_lsu/host_cmd_data[65]; 36 of 631 endpoints miss
slew/func/SS: 10 pins over; worst u_lane3/rst_n 0.2493 ns (at most 0.12), u_lane2/rst_n 0.2445 ns (at most 0.12)
output_setup/func/SS: -0.013653 ns (at least 0), u_bank3/rsp_flit[7] to d2d_lsu3_rsp_flit[7]; 33 of 516 endpoints miss
slew/func/SS: 1 pins over; worst u_bank3/clk 0.1289 ns (at most 0.12)
```

Flat STA of the same run gives `host_cmd_data[65]` +21.2 ps of hold at the
fast corner (`package.tsv`) and `d2d_lsu3_rsp_flit[7]` +36.9 ps of setup at
the slow corner, and counts 6 compute die pins over the slew limit at the
slow corner and none on the memory die. Run again with the new pending rows,
every die group ends `SIGNOFF PARTIAL` with only pending items open.

Planner die tops of this run (partitions and bumps, from
`flow/die/snapshot.tcl`): `img/stack_a_2560_planner_compute_die.png` and
`img/stack_a_2560_planner_memory_die.png`.

## Not run

The drop baseline's die tops, and with them every figure of stack A after
the drop that needs the baseline; the drop planner (its figures are those of
f117687); the comparison of this planner run, which has no baseline in its
clone.
