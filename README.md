# elpasolite-d2d

`d2dplan` plans the die-to-die interface of a face-to-face stack on ASAP7. It
runs at floorplan, after the partitions are placed and before they are
hardened. For every interface bit it picks a bump site that exists on both
dies, puts each partition's pin under its bump, decides which links pass
through a neighbour as feedthroughs, and writes the pin placements, a bump map
per die, the 3Dblox assembly, interface budgets in each partition's SDC and a
reason for every signal left on a poor site. `d2dcheck` is a separate mating
checker that reads the written assembly back.

The test stack is our own RTL: a compute die with one load-store unit and four
vector lanes under a flipped memory die with four banks (stack A), the same
with five lanes and five banks and the memory die offset by eight pitches
(stack B), and a reduced two-lane stack for CI.

## Layout

| path | content |
|---|---|
| `src/d2dplan/` | planner engine (C++17, CMake) and its unit tests |
| `src/tcl/` | Tcl package `d2d` inside OpenROAD: die floorplan, floorplan export, applying the change list |
| `src/d2dcheck/` | mating checker (Python), with its comparison against OpenROAD's `read_3dbx` |
| `flow/block/` | hardening of one partition master with its pins fixed (ORFS) |
| `flow/die/`, `flow/sta/` | die-top assembly, flat STA and interface routed length |
| `flow/baseline/` | the baseline: bumps in signal order, stock pin placer, fixed feedthroughs |
| `flow/stack/` | the planner chain from RTL to routed blocks and dies |
| `flow/ir/` | static IR drop of every supply level, supply reach and the sum along each path |
| `flow/equiv/` | die netlists against their RTL, and sign-off of a run's blocks |
| `flow/power/` | power of every partition from a gate-level run of the testbench |
| `signoff/` | `signoff` configurations of the blocks of stacks A, B and CI and of the die tops of stacks A and B, and the pending list |
| `tests/cases/stack/` | test stack RTL, die tops, testbench and reference model |
| `tests/cases/stack_a/`, `tests/cases/stack_b/`, `tests/cases/stack_ci/` | placements, bump plans and flow settings of each stack |
| `tests/plan/`, `tests/tcl/`, `tests/threedblox/` | behaviour tests of the planner, the Tcl layer and the 3Dblox convention |
| `tests/mutants/` | planted-bug table and runner |
| `tests/clock/`, `tests/drop/` | the clock estimate and routed clock check, and the drop's kept-signal check, on hand-made cases |
| `tests/fixtures/` | files taken from elsewhere for the tests (none so far) |
| `doc/` | specification, data formats, test stack, user guide, design review table, known issues |
| `runs/` | records of the runs that decided something |

## Build and test

The test command is `bash .ci/run`. It installs the Debian packages it needs
(cmake, g++, nlohmann-json3-dev, libssl-dev, python3-yaml, tcllib), makes a
Python venv with pytest under `build/`, and runs `tests/run_all.sh`, which
runs every test target and closes with `N passed, N failed`. It needs
OpenROAD, Yosys, Verilator, Icarus Verilog and ORFS (`$FLOW_HOME`) as
installed on this machine.

| target | what it runs |
|---|---|
| `make d2dplan` | builds `build/d2dplan/d2dplan` |
| `make d2dplan-test` | the engine's unit and end-to-end tests (ctest) |
| `make plan-test` | behaviour tests of the planner command line, written from the specification |
| `make engine-test` | the engine's own tests and then the behaviour tests, both run whatever the first gives |
| `make d2dcheck-test` | the checker on the article's fault cases and the `read_3dbx` convention |
| `make tcl-test` | export, apply and their refusals inside OpenROAD |
| `make rtl-lint`, `make rtl-test` | lint of every die top, and the self-checking stack testbench |
| `make flow-block-test`, `make die-test` | stack rules, block checks, block SDC, baseline plan |
| `make clock-test` | the floorplan clock estimate, the routed clock check and the tree figures written from `tree_insertion.tcl` logs, on small hand-worked cases |
| `make drop-test` | the kept-signal check of the netlist drop on the hand-made cases of `tests/cases/drop` |
| `make ir-test`, `make equiv-test`, `make power-test` | the drop analysis, the die equivalence check, the decision of a block's undecided points and the power summary, on small committed cases |
| `make spec-check` | recomputes the specification's derived figures |
| `make ci-stack` | the reduced stack from RTL through the planner to routed blocks and die tops, with mating and driven-input checks |
| `make mutants` | plants every row of `tests/mutants/table.tsv` and requires its check to fail |

Full-size runs are outside CI: `make baseline-a`, `make sta-a`, `make
length-a`, `make planner-a`, `make ir RUN=...`, `make equiv RUN=...`, `make
power-a RUN=...`, `make signoff-blocks SIGNOFF_RUN=baseline|planner`, `make
signoff-dies SIGNOFF_RUN=baseline|planner`, `make equiv-points
SIGNOFF_RUN=baseline|planner|edge` (the three sign-off targets take stack A
unless `STACK=stack_b` is given), `make noise-a` and `make noise-planner-a`
(each flow's lane rebuilt at four clock uncertainties), `make noise-memory-a`
(the baseline's bank rebuilt the same way, for the memory die), `make release-a`,
the same for stack B (`make baseline-b`, `make planner-b`, `make sta-b`,
`make length-b`, `make clock-check-b`, `make noise-b`, `make noise-memory-b` (the bank rebuilt at the same four uncertainties, for the memory die), `make release-b`,
`make noise-drop-a`, `make noise-drop-b`, `make noise-memory-drop-a` and `make noise-memory-drop-b` (the lane and the bank of the drop baseline, the same way),
and `STACK=stack_b` for the sign-off targets), the netlist drop (`make
drop-plan-a` and `make drop-plan-b` replay the plan alone, `make drop-a` and
`make drop-b` rebuild both flows after the drop, `make equiv RUN=...
CHECK_BITS=1` and the three sign-off targets with
`SIGNOFF_RUN=baseline_drop|planner_drop` judge the drop runs, and `make
release-drop-a` and `make release-drop-b` run both drop flows, their
equivalence and their block sign-off in one go after the stack's release
run, with each stage's exit status in `build/release-status-drop-a.txt` or
`-drop-b.txt`), and `make rebuild-all`, which rebuilds every result of both
stacks from the committed files.

## Current design: mended RTL at 2560 nm

Since release 2.0 the test stack RTL has two mends, and stacks A and B are
frozen again at a 2560 nm pitch with 71680 nm tiles.

- A poisoned lane result carries a poison flag inside its SECDED-protected
  write word, so one more flip on the bond can no longer make it pass as
  clean. With check bits the `wr_data` word is 77 bits and the lane link 179.
- Every input of the bank stores, the lane register files and the `lsu`
  queue SRAM changes only at a clock edge when either reset asserts, because
  the logic behind them is cleared at an edge by a third flop of the reset
  synchronizer.
- The tiles are the smallest that hold the lane at 65% utilization, as the
  request asks. At floorplan the `lsu` fills 64% of its core, the lane 66% and the bank 61%.
  Routed, the planner's blocks stand at 70 to 72% (`lsu`), 71 to 75%
  (lane) and 65 to 69% (bank) instance utilization on stack A before and
  after the drop and stack B after it (runs below); stack B's before the
  drop was not read.

Both mends have testbench tests that failed before them and pass after (run
record "Poisoned lane results and SRAM inputs at a reset assertion"). Every
arrangement has been laid out again on this RTL by the planner and by the
baseline (stack B's drop baseline at 52b3560); on stack B after the drop
the planner's figures are those of f117687. Release 2.0's figures further down are of the earlier RTL
and the 80640 nm tiles, and do not describe the current design.

Every bar that one run judges is met by the planner on all four
arrangements, and every comparison with the baseline is met but the
internal one. That is missed on stack A before the drop
(compute die setup 23.4 ps under the lowest of five baseline runs, memory
die setup 4.0 ps behind the baseline's one run) and after it (compute die
hold 0.5 ps under the lowest of five baseline runs), and on stack B after
the drop on the memory die (setup +64.5 ps against the drop baseline's
+261.5 ps, 197.0 ps behind). Each is in the known issues.

### Runs behind the figures

| arrangement | planner | baseline |
|---|---|---|
| stack A | `make release-a` at 28e952a, its planner part (run record "Stacks A and B on the mended RTL at 2560 nm"); the planner built again in a clean clone of 0af354f with equal figures, and its block sign-off, die-top sign-off, IR analysis, bank point proofs and die equivalence there (record "Stack A's planner checks and drop baseline at 0af354f") | the same target's baseline blocks; its die tops routed again at 8b8a2db with the 20-pass limit, then `sta-a`, `clock-check-a`, `length-a`, `check-driven`, block sign-off, die equivalence, the bank's point proofs, and `make noise-a` (same record) |
| stack B | `make planner-b NUM_CORES=6` at c2d34bb, with the tree insertion measured on the planner's blocks of `make release-b` at 2403612; block sign-off, die equivalence, IR and die-top sign-off in the same clone, and the comparison against the baseline's dies (records "Stacks A and B on the mended RTL at 2560 nm" and "Stack B's baseline dies and both stacks after the drop at 2560 nm") | `make release-b` at 2403612 for the blocks, its die tops routed with `make die-tops` in the same clone, then `sta-b`, `clock-check-b`, `length-b`, `check-driven`, block sign-off and die equivalence (second record) |
| stack A after the drop | `make drop-planner-a NUM_CORES=9` at 03c139d, replaying the 28e952a plan, with block and die-top sign-off and die equivalence there (record "Stack A after the drop: baseline die tops and the comparison at 03c139d"); its figures equal those of `make release-drop-a` at f117687 | blocks and memory die top of `make drop-baseline-a` at 0af354f, with block sign-off there (record "Stack A's planner checks and drop baseline at 0af354f"); the compute die top routed at 03c139d in the same build folder, then `sta`, `clock-check`, `length`, `check-driven`, die equivalence, die-top sign-off and `make noise-drop-a` (record "Stack A after the drop: baseline die tops and the comparison at 03c139d") |
| stack B after the drop | `make release-drop-b` at f117687, replaying the c2d34bb plan, and `signoff-dies STACK=stack_b SIGNOFF_RUN=planner_drop` (second record) | the steps of `make drop-baseline-b` one by one at 52b3560 in an empty build folder: blocks, both die tops, `sta`, `clock-check`, `length`, `check-driven`, die equivalence, block and die-top sign-off and `make noise-drop-b` (record "Stack B after the drop: the drop baseline rebuilt and compared at 52b3560") |

### Bars of the request on the current design

| bar | arrangement | baseline | planner | state |
|---|---|---|---|---|
| every bump mates (`d2dcheck`, `read_3dbx`, `check_3dblox`) | A | mates by construction | 1738 of 1738 matched, 3476 compared, 0 differing, 0 markers | met |
| | B | mates by construction | 2172 of 2172 matched, 4344 compared, 0 differing, 0 markers | met |
| | A after the drop | mates by construction | 1806 of 1806 matched, 3612 compared, 0 differing, 0 markers | met |
| | B after the drop | mates by construction | 2257 of 2257 matched, 4514 compared, 0 differing | met |
| bump over pin on the routed blocks and dies | A | not measured | 3641 of 3641 before and after routing | met |
| | B | not measured | 4269 of 4269 before and after routing | met |
| | A after the drop | not measured | 3811 of 3811 before and after routing | met |
| | B after the drop | not measured | 4473 of 4473 before and after routing | met |
| every bump-to-register path meets setup and hold, slow and fast, 5% derate | A | compute slow: 196 of 952 bond ports fail (setup -472.4 ps), compute fast: 1 (-0.4 ps); memory met | flat STA: 0 of 952 fail on either die at either corner (worst memory slow setup +36.0, memory fast hold +15.7 ps) | met at die level and at block sign-off |
| | B | compute slow: 268 of 1190 fail (setup -593.0 ps), compute fast: 4 (-112.9 ps); memory met | flat STA: 0 of 1190 fail (worst memory slow setup +36.5, memory fast hold +15.7 ps) | met at die level and at block sign-off |
| | A after the drop | compute slow: 187 of 1020 fail (setup -461.7 ps), compute fast and memory met | flat STA: 0 of 1020 fail (worst memory slow setup +38.0, memory fast hold +17.3 ps) | met at die level and at block sign-off |
| | B after the drop | compute slow: 265 of 1275 fail (setup -544.7 ps), compute fast: 2 (-38.6 ps); memory met | flat STA: 0 of 1275 fail | met at die level and at block sign-off |
| routed clock check | A | fails, 324 transfers over the allowance, worst by 23.9 ps | pass, 0.3 ps to spare (`d2d_lane2_bank_ready`, 104 allowed, 103.7 routed) | met |
| | B | fails, 1028 transfers, worst by 64.5 ps (`d2d_lsu1_cmd_valid`, 94 allowed, 158.5 routed) | pass, 0.1 ps to spare (`d2d_lane2_bank_ready`, 118 allowed, 117.9 routed) | met |
| | A after the drop | fails, 179 transfers, worst by 4.2 ps (`d2d_lane2_rd_valid`, 96 allowed, 100.2 routed) | pass, 10.8 ps to spare (`d2d_lane2_bank_ready`, 104 allowed, 93.2 routed) | met |
| | B after the drop | fails, 304 transfers, worst by 16.2 ps (`d2d_lsu1_cmd_valid`, 94 allowed, 110.2 routed) | pass, 2.6 ps to spare (`d2d_lsu1_cmd_credit`, 96 allowed, 93.4 routed) | met |
| every block judged by `signoff` in a fresh process | A | every block passes its 19 checks | every block passes its 19 checks (worst: `lsu` slow setup +8.9, `bank` fast hold +5.4 ps) | met |
| | B | `lsu`, `bank` pass their 19 checks; `lane_ft` fails output setup by 24.2 ps, as in its own report | every block passes its 19 checks (worst: `lane_ft` slow setup +12.7, `bank` fast hold +1.9 ps) | met |
| | A after the drop | every block passes its 19 checks (0af354f) | every block passes its 19 checks (03c139d) | met |
| | B after the drop | `lsu`, `bank` pass their 19 checks; `lane_ft` fails output setup by 2.2 ps, as in its own report (52b3560) | every block passes its 19 checks | met |
| both dies equal their RTL, no undriven partition input | A | both dies equal, planted swap and drop refused; the bank's 3 undecided points proved; 0 undriven | both dies equal, planted swap and drop refused; the bank's 3 undecided points proved (0af354f); 0 undriven | met |
| | B | both dies equal, planted swap and drop refused; 0 undriven | both dies equal, planted swap and drop refused; 0 undriven | met |
| | A after the drop | both dies equal with `CHECK_BITS=1`, planted swap and drop refused; 0 undriven | both dies equal with `CHECK_BITS=1`, planted swap and drop refused; 0 undriven | met |
| | B after the drop | both dies equal with `CHECK_BITS=1`, planted swap and drop refused; 0 undriven | both dies equal with `CHECK_BITS=1`; undriven inputs not read | equal: met; undriven: not read |
| internal WNS and TNS no worse than the baseline beyond its rerun noise, and no new DRC | A | compute +236.0 / +19.9, memory +425.0 / +20.8 (setup slow / hold fast), TNS 0; die tops 48 and 2 markers after 20 passes | compute +211.7 / +26.2, memory +421.0 / +24.1, TNS 0; die tops 0 DRC | compute setup 23.4 ps under the lowest of five baseline runs (235.1 to 251.9 ps, `make noise-a`): missed; compute hold above the lowest (18.8 to 22.2 ps): met; memory setup 4.0 ps behind the reference run with no rerun spread measured: missed; memory hold and DRC: met |
| | B | compute +205.0 / +13.9, memory +255.3 / +20.4; die tops 763 and 2 markers after 20 passes | compute +236.8 / +20.3, memory +323.2 / +22.7, TNS 0; die tops 0 DRC | ahead of the baseline's run on both dies, setup and hold; DRC: met |
| | A after the drop | compute +211.9 / +27.8, memory +307.6 / +25.3, TNS 0; compute die top 78 markers after 20 passes | compute +249.2 / +23.5, memory +312.4 / +25.3, TNS 0; die tops 0 DRC | compute setup above all five baseline runs (211.9 to 227.5 ps, `make noise-drop-a`): met; compute hold 0.5 ps under the lowest of the five (24.0 to 27.8 ps): missed; memory setup ahead and hold equal (25.3 ps) to the baseline's run: met; DRC: met |
| | B after the drop | compute +206.2 / +20.0, memory +261.5 / +18.8, TNS 0; die tops 552 and 7 markers after 20 passes (52b3560) | compute +208.8 / +24.4, memory +64.5 / +21.7, TNS 0; die tops 0 DRC | compute above all five baseline runs on setup (202.2 to 207.0 ps) and hold (20.0 to 20.5 ps, `make noise-drop-b`): met; memory setup 197.0 ps behind the baseline's run: missed; memory hold ahead and DRC: met |
| interface routed length at least 15% below the baseline | A | 235,422 um | 91,090.2 um, 61.3% below | met |
| | B | 309,685 um | 118,636.8 um, 61.7% below | met |
| | A after the drop | 261,005 um | 93,683.7 um, 64.1% below | met |
| | B after the drop | 345,145 um | 126,894 um, 63.2% below | met |
| replay keeps every earlier decision (`kept_signals.py`) | A after the drop | not applicable | 3645 kept, 0 moved, 170 added, 0 removed | met |
| | B after the drop | not applicable | 4273 kept, 0 moved, 204 added, 0 removed | met |

Blocks, from their own final reports (setup at slow, hold at fast): stack A
planner `lsu` +8.8 / +17.6 ps, `lane_ft` +11.5 / +12.1, `bank` +17.1 / +4.6,
baseline `lsu` +126.9 / +17.8, `lane_ft` +15.1 / +17.0, `bank` +127.2 /
+13.6 (28e952a); stack B planner `lsu` +12.3 / +10.0, `lane_ft` +12.7 / +13.0,
`bank` +16.6 / +0.6 (c2d34bb), baseline `lsu` +91.7 / +13.6, `lane_ft`
-24.2 / +14.0, `bank` +128.7 / +13.4 (2403612); stack A after the drop,
planner `lsu` +3.9 / +15.9, `lane_ft` +8.4 / +12.5, `bank` +18.8 / +7.6
(f117687 and 03c139d alike), baseline `lsu` +126.9 / +17.8 (kept from before the drop at
f117687, built again at 0af354f), `lane_ft` +14.2 / +21.7, `bank` +142.1 /
+17.1 (f117687 and 0af354f alike); stack B after the drop, planner `lsu`
+11.3 / +12.1, `lane_ft` +9.7 / +13.1, `bank` +13.2 / +5.0 (f117687), baseline `lsu`
+91.7 / +13.6, `lane_ft` -2.2 / +13.9, `bank` +89.2 / +11.0 (f117687 and 52b3560 alike).
Both of stack B's baseline lanes miss setup in their own reports.

IR drop at the design figure and with OpenSTA's power (`make ir`) passes
every path within 35 mV on stack A (both flows) and stack B's planner, and
only the compute die grid misses its 10 mV share (13.0 / 15.2 mV on stack A
and 13.2 / 15.4 mV on stack B, VDD / VSS, with OpenSTA's power; stack A's
planner: 50 of 54 checks pass, worst path 22.2 mV at the design figure).
The planner's stack A `bank` leaves three points undecided at sign-off's
`rtl` check, and `make equiv-points` proves them, as it does the
baseline's.

The die-top sign-off (`make signoff-dies`) of stack A's and stack B's
planners passes logic and layout but for power and ir, which no bench can
drive. On them and on both planners after the drop, timing fails on the items that `signoff/pending` lists: hold on host inputs
and output setup on bank outputs, caused by `signoff`'s extraction of the
440 nm die clock wires at minimum-width resistance, which flat STA meets, and
the compute die's reset wire, which misses the 120 ps slew limit at the
partitions. The baselines' die-top sign-off fails layout on the dies with
router markers, and timing on slack and slew (stack A after the drop:
compute setup -249.2 ps and 993 pins over the slew limit at SS, memory
200 pins over the slew limit).

## Release 2.0 (earlier RTL, 80640 nm tiles)

Release 2.0 adds stack B (eleven instances, the memory die eight pitches
west) and the netlist drop that adds SECDED check bits to every lane link,
with replay of the earlier plan. It is not met on every bar. On stack B,
on stack B after the drop and on stack A before and after the drop, every
bump mates, every bond port meets setup and hold at both corners on both
dies, the routed clock check passes, the die tops route clean, both dies
equal their RTL, every block passes `signoff`, and the interface length is
63.5 to 66.9% below the baseline's. The internal bar, judged against the
lowest of the baseline's runs, is missed in four places: stack B's compute
die (setup 38.2 ps and hold 2.4 ps under the lowest of five baseline runs);
stack A's compute die before the drop (setup 4.4 ps and hold 0.8 ps under,
all five of the planner's lane runs below all five of the baseline's on
setup); and the memory die after the drop on both stacks (setup 21.3 ps
under the lowest of five runs on stack A, 92.4 ps behind the baseline's one
run on stack B). Both compute die misses are a lane's multiply path, a cost
traced to the pass-throughs that cross the planner's lane and their
repeaters; the memory misses are a bank's write path into its SRAMs, about
18 ps of it the bank tree's SRAM skew on stack A. Each miss is in
the known issues with its cause; none has had three attempts aimed
at it.

### Runs behind the figures

| arrangement | planner | baseline |
|---|---|---|
| stack B | `make planner-b NUM_CORES=6` at f0aeef6 (run record "Fifth run of stack B, and stack B after the drop again") | `make release-baseline-b`, `make noise-b` and `make signoff-blocks STACK=stack_b SIGNOFF_RUN=baseline` at 894126e (run record "Stack B's baseline with the 2.0 block flow") |
| stack B after the drop | `make drop-planner-b` at f0aeef6, replaying `make planner-b STACK_PLAN_ONLY=1` of the same commit | `make drop-baseline-b` at 8a1f18a (run record "Stack B's baseline after the drop") |
| stack A after the drop | `make release-drop-a` at 8a1f18a, replaying `make planner-a STACK_PLAN_ONLY=1` of the same commit (run record "Stack A after the drop with the hold trim, and its clock uncertainty") | the same target's drop baseline, its `bank` rebuilt at four uncertainties, now `make noise-memory-drop-a` (run record "Rerun noise of stack A's memory die after the drop"), and its lane, now `make noise-drop-a` (run record "Rerun noise of stack A's compute die after the drop") |
| stack A before the drop | `make planner-a NUM_CORES=6` at 8a1f18a (run record "Stack A before the drop with the 2.0 planner"), and `make noise-planner-a` in the same clone | `make release-baseline-a`, `make noise-a`, the bank's rebuilds that `make noise-memory-a` runs and `make signoff-blocks SIGNOFF_RUN=baseline` at 894126e (run record "Stack A's baseline with the 2.0 block flow, and both flows' rerun noise") |

Each run started in a clean clone of its commit with an empty build folder.
8a1f18a has the planner and block flow of f0aeef6; the commits between set
stack A's planner clock uncertainty to 15 ps (f340e6b) and change
documents. 894126e has the planner, block flow and die flow of 8a1f18a; the
commits between change the die equivalence planter, make targets and
documents, so every comparison in the table is between the same flows.
The baselines before the drop were rebuilt at 894126e; the earlier ones
(c1a625d for stack B, release 1.3's 5518ed9 for stack A) came from block
flows without the hold trim and the port buffers at far pins. `make
release-drop-a` ran from start to end; block sign-off and die equivalence
of the other planner runs ran in their own clones. The die equivalence of
the 894126e baselines was not run. `make rebuild-all` was not run. Later
commits add make targets for rerun noise, and change documents and run
records.

### Bars of the request

| bar | arrangement | baseline | planner | state |
|---|---|---|---|---|
| every bump mates (`d2dcheck` on the written assembly, `read_3dbx`) | B | mates by construction | 2172 of 2172 matched, 4344 compared, 0 differing, `check_3dblox` 0 markers | met |
| | B after the drop | mates by construction | 2252 of 2252, 4504 compared, 0 differing, 0 markers | met |
| | A after the drop | mates by construction | 1802 of 1802, 3604 compared, 0 differing, 0 markers | met |
| | A | mates by construction | 1738 of 1738, 3476 compared, 0 differing, 0 markers | met |
| bump over pin on the routed blocks and dies | B | not measured | 4269 of 4269 before and after routing | met |
| | B after the drop | not measured | 4461 of 4461 before and after routing | met |
| | A after the drop | not measured | 3801 of 3801 before and after routing | met |
| | A | not measured | 3641 of 3641 before and after routing | met |
| every bump-to-register path meets setup and hold, slow and fast, 5% derate, every instance | B | compute slow: 265 of 1190 bond ports fail (setup -599.2 ps), compute fast: 4 (-53.8 ps); memory met | flat STA: 0 of 1190 fail on either die at either corner (worst memory slow setup +37.7, memory fast hold +19.0 ps) | met at die level and at block sign-off |
| | B after the drop | compute slow: 267 of 1270 fail (setup -568.7 ps), compute fast: 7 (-84.8 ps); memory met | flat STA: 0 of 1270 fail (worst memory slow setup +36.6, memory fast hold +19.4 ps) | met at die level and at block sign-off |
| | A after the drop | compute slow: 185 of 1016 fail (setup -611.5 ps), compute fast: 4 (-70.5 ps); memory met | flat STA: 0 of 1016 fail (worst memory slow setup +36.0, memory fast hold +20.0 ps) | met at die level and at block sign-off |
| | A | compute slow: 179 of 952 fail (setup -565.1 ps), compute fast: 2 (-54.3 ps); memory met | flat STA: 0 of 952 fail (worst memory slow setup +39.9, memory fast hold +19.8 ps) | met at die level and at block sign-off |
| routed clock check | B | pass, single allowance, 1.4 ps to spare | pass, 5.5 ps to spare (`d2d_lane2_bank_ready`, 94 allowed, 88.5 routed) | met |
| | B after the drop | fails, 736 transfers over the allowance | pass, 5.4 ps to spare | met |
| | A after the drop | fails, 660 transfers over the allowance | pass, 7.9 ps to spare (`d2d_lane3_bank_ready`, 104 allowed, 96.1 routed) | met |
| | A | pass, 6.4 ps to spare | pass, 9.0 ps to spare (`d2d_lane3_bank_ready`, 104 allowed, 95.0 routed) | met |
| every block judged by `signoff` in a fresh process | B | `lsu`, `bank` pass their 19 checks; `lane_ft` fails routing and LVS on three M7 shorts between VSS and tie-low pins (894126e) | every block passes its 19 checks (worst: `lsu` slow setup +12.6, `bank` fast hold +2.1 ps on `cmd_flit_q[9]`) | met after four attempts |
| | B after the drop | `lsu`, `bank` pass their 19 checks; `lane_ft` fails routing and LVS on two M7 shorts between VSS and tie-low pins, as before the drop (8a1f18a) | every block passes its 19 checks (worst: `lane_ft` slow setup +9.1, `bank` fast hold +1.2 ps on `rsp_credit_q`) | met |
| | A after the drop | every block passes its 19 checks | every block passes its 19 checks (worst: `lane_ft` slow setup +9.6, `bank` fast hold +9.8 ps) | met |
| | A | every block passes its 19 checks (894126e) | every block passes its 19 checks (worst: `lane_ft` slow setup +12.6, `lsu` fast hold +6.2 ps) | met |
| both dies equal their RTL, no undriven partition input | B | not run; 0 undriven | both dies equal, planted swap and drop refused; 0 undriven | met |
| | B after the drop | both equal with `CHECK_BITS=1` (planted swap refused once the planter left out tie-fed nets, known issues); 0 undriven | both dies equal with `CHECK_BITS=1`, planted swap and drop refused; 0 undriven | met |
| | A after the drop | both equal with `CHECK_BITS=1`; 0 undriven | both dies equal with `CHECK_BITS=1`, planted swap and drop refused; 0 undriven | met |
| | A | not run on the 894126e baseline (release 1.3's: both equal); 0 undriven | both dies equal, planted swap and drop refused; 0 undriven | met |
| internal WNS and TNS no worse than the baseline beyond its rerun noise (the lowest of its runs), and no new DRC | B | compute +251.8 / +20.9, memory +344.0 / +19.4 (setup slow / hold fast), TNS 0; die tops 108 and 7 markers, the compute die after 20 passes | compute +211.1 / +18.1, memory +349.2 / +20.1, TNS 0; die tops 0 DRC | compute setup 38.2 ps and hold 2.4 ps under the lowest of five runs (249.3 to 251.8 and 20.5 to 21.0 ps, `make noise-b`): missed; memory ahead of the reference run on setup and hold: met; DRC met |
| | B after the drop | compute +241.1 / +16.2, memory +412.5 / +21.1, TNS 0; compute die top 89 markers after 20 passes | compute +250.1 / +22.6, memory +320.1 / +24.6, TNS 0; die tops 0 DRC | compute, hold and DRC met; memory setup 92.4 ps behind, with no rerun spread of this bank measured but over twice the largest of any bank (43.0 ps): missed |
| | A after the drop | compute +242.1 / +17.9, memory +413.0 / +25.9, TNS 0; compute die top 4 markers | compute +241.5 / +19.8, memory +348.7 / +24.7, TNS 0; die tops 0 DRC | compute 0.6 ps above the lowest of five runs on setup (240.9 to 263.5 ps, the lane rebuilt as `make noise-drop-a` does) and above it on hold (16.1 to 19.4 ps): met; memory setup 21.3 ps below the lowest of five drop baseline runs (370.0 to 413.0 ps): missed; memory hold inside its spread (23.3 to 26.0 ps) and DRC: met |
| | A | compute +236.6 / +22.1, memory +362.2 / +24.1, TNS 0; die tops 0 DRC | compute +229.3 / +21.3, memory +361.1 / +24.6, TNS 0; die tops 0 DRC | compute setup 4.4 ps and hold 0.8 ps under the lowest of five runs (233.7 to 254.6 and 22.1 to 23.4 ps, `make noise-a`; the planner's own five runs 209.6 to 229.3 ps): missed; memory above the lowest of five runs on setup (357.5 to 420.1 ps) and hold (22.9 to 25.8 ps): met; DRC met |
| interface routed length at least 15% below the baseline | B | 309,316 um | 110,925 um, 64.1% below | met |
| | B after the drop | 321,371.7 um | 117,346 um, 63.5% below | met |
| | A after the drop | 250,263 um | 82,862.1 um, 66.9% below | met |
| | A | 235,164 um | 85,190.8 um, 63.8% below | met |
| replay keeps every earlier decision (`kept_signals.py`) | B after the drop | not applicable | 4273 kept, 0 moved, 192 added; no check bit on a poor site | met |
| | A after the drop | not applicable | 3645 kept, 0 moved, 160 added, 0 removed; no check bit on a poor site | met |

Blocks, from their own final reports (SPEF read for each corner; setup at
slow, hold at fast): stack B planner `lsu` +10.6 / +11.9 ps, `lane_ft`
+11.8 / +11.4, `bank` +17.7 / +1.9 (f0aeef6); stack B baseline `lsu`
+132.2 / +14.9, `lane_ft` +5.4 / +15.0, `bank` +154.8 / +12.7 (894126e);
stack B after the drop: planner `lsu` +11.2 / +9.4, `lane_ft` +9.1 /
+12.1, `bank` +18.6 / +1.1 (f0aeef6), baseline `lsu` +132.2 / +14.9,
`lane_ft` +4.0 / +11.0, `bank` +174.9 / +13.3 (8a1f18a); stack A after the
drop: planner `lsu` +15.5 / +10.6, `lane_ft` +9.6 / +11.5, `bank` +17.9 /
+8.4, baseline `lsu` +142.9 / +14.3, `lane_ft` +14.4 / +14.1, `bank` +157.5 /
+16.9 (8a1f18a); stack A planner `lsu` +17.2 / +7.3, `lane_ft` +12.6 /
+9.9, `bank` +20.0 / +10.2 (8a1f18a), baseline `lsu` +142.9 / +14.3,
`lane_ft` +12.1 / +14.8, `bank` +146.0 / +15.7 (894126e). Every planner block meets setup and
hold in its own final report.

Stack A after the drop was also run at fd36ac7, where its `lane_ft` failed
sign-off's slew limit on one pin (120.2 ps), and at f0aeef6, where the
routed clock check failed by 0.0 ps; that set stack A's planner clock
uncertainty to 15 ps (f340e6b), with which both stack A runs above pass it.

### Changes since 1.3

- Stack B: placements, bump plan, SRAM slots clear of the LSU link strips,
  its own clock trees with 15 ps of uncertainty for the planner, flow
  settings, refusal tests on its own inputs. Stack A's planner uncertainty
  is 15 ps too.
- Packed buses take their side and direction per bit range.
- The hold share of every stage is bounded by the smallest setup share of
  its copies less its fixed delay, scaled by the fast corner's delay over the
  slow corner's (`timing.hold_corner_ratio`); a plan that cannot fit is
  refused, and the route check counts every pass-through. A die's hold share
  goes to its stages in proportion to those bounds.
- The netlist drop at full size (`make drop-a`, `make drop-b`,
  `make release-drop-a`, `make release-drop-b`), the kept-signal check, and
  blocks of the run before the drop kept when their inputs are unchanged.
- The block flow writes its final report with the SPEF read for each
  corner, so its hold figures follow sign-off's; die tops of a run route
  side by side, and a stack can stop its baseline's die-top router early.
- The block flow takes out hold buffers beyond the need once a placement
  pass has legalized them (`d2d_hold_trim`), and puts a buffer at the pin of
  a port whose only cell is a buffer more than 20 um away.
- `make noise-memory-a`, `make noise-memory-b`, `make noise-drop-a` and
  `-b`, `make noise-memory-drop-a` and `-b`: the rerun noise of each die,
  before and after the drop. Internal timing is judged against the lowest
  of the baseline's runs, not the gap to its reference run against the
  spread, which release 1.3 used.
- Sign-off and die equivalence of the drop runs with the check bits on.
- One more planted bug in the budget SDC writer, caught by the behaviour
  tests.

## Release 1.3: stack A before the drop

Release 1.3 is the planner on the nine-instance stack A at the 2880 nm pitch.
Its stack A figures come from `make release-a` at commit 5518ed9 from a clean
clone with an empty build folder (run record "Stack A with each flow's own
clock trees"), in which the baseline was rebuilt with the same floorplans,
die tops, die clock and block flow as the planner's stack, and each flow's
clock estimate took the tree insertion of its own blocks. Every stage of the
release target ran. `release-status.txt` ends with `planner-a 2` (its first
pass compared before the baseline was done; the second pass,
`planner-a-compare`, exits 0), `ir-baseline 2` and `ir-planner 2` (the
compute die grid and the `lane_ft` VSS path), and 0 for every other stage:
both flows, STA, clock check, length, driven inputs, die equivalence, block
sign-off and the bank's point proofs. Block sign-off and point proofs also
ran as single targets in the same clone as soon as their blocks were done, with the
same verdicts.

### Bars of the request

| bar | baseline (5518ed9) | planner (5518ed9) | state |
|---|---|---|---|
| no unmated, misaligned, net- or cell-mismatched bump (`d2dcheck` on the written assembly, with `read_3dbx`) | mates by construction | 1738 of 1738 matched, `check_3dblox` 0 markers | met |
| bump over pin on the routed blocks and dies | not measured | 3641 of 3641 before and after routing | met |
| every bump-to-register path meets setup and hold, slow and fast, 5% derate, every instance | compute slow: 177 bond ports fail, setup -574.3 ps; compute fast: 2 fail, -61.3 ps; memory met | flat STA of each die: every bond port met at both corners (worst: memory slow setup +37.6 ps, memory fast hold +10.9 ps); routed clock check passes, worst margin 2.7 ps; every block passes sign-off's timing (worst hold +0.7 ps on the `bank`'s `rsp_flit[9]`) | met |
| internal WNS and TNS no worse than the baseline beyond rerun noise | compute: setup +240.9, fast hold +22.2; memory: setup +360.6, fast hold +25.9; every TNS 0 | compute: setup +227.2, fast hold +22.2; memory: setup +360.6, fast hold +24.5; every TNS 0 | met as written: compute setup 13.7 ps behind, inside the 20.6 ps that the baseline's figure spreads over its five runs (`make noise-a`); memory level, its hold 1.4 ps behind. Weak: the planner's five runs (225.4 to 229.0 ps) all lie below the baseline's (236.6 to 257.2 ps), 19.2 ps between the means, a steady cost whose cause is not found. Read against the lowest baseline run, as release 2.0 reads it: missed |
| no new DRC violation | 0 on every block; die tops 0, 0 (router; antenna check) | 0 on every block and both die tops (router; antenna check of the die tops) | met |
| interface routed length at least 15% below the baseline | 235,043 um | 82,136.4 um, 65.1% below | met |

Blocks, from the final ORFS reports (setup at slow, hold at fast): baseline
`lsu` +142.6 / +10.5 ps, `lane_ft` +14.4 / +13.5, `bank` +147.1 / +10.0;
planner `lsu` +12.3 / +6.8, `lane_ft` +15.1 / +1.1, `bank` +19.1 / -1.2
(TNS -2.5). `signoff` passes all 19 checks it ran on each of the six
blocks; power and ir stay open without a block bench. Its worst planner
slacks are setup +15.8 (`lsu`), +15.1 (`lane_ft`) and +17.9 ps (`bank`), and
hold +12.4, +1.4 and +0.7 ps, the last two on interface ports.

One change went into this run. Each flow's clock estimate takes the tree
insertion measured on its own routed blocks of the previous release run
(the planner's `lane_ft` tree is 128.1 ps at the slow corner, the
baseline's 143.8 ps), and the estimate's uncertainty is back at 10 ps. That
narrowed the planner's skew allowances by 5 to 8 ps (the baseline's single one
from 109 to 97 ps), and the planner's
`bank` and `lane_ft`, which missed output hold at sign-off by 4.6 and 2.2 ps
with the 20 ps uncertainty of f0b8701, now pass it, while the routed clock
check still passes. The rebuilt trees came within 1.8 ps of the figures.

### Other figures of the release run

| item | baseline | planner |
|---|---|---|
| die tops: unrouted nets, DRC, antenna | 0, 0, 0 on both dies | 0, 0, 0 on both dies |
| undriven partition inputs of the routed dies (`check_driven`) | 0 | 0 |
| routed clock check (`check_clock`, 952 transfers) | pass, worst margin 6.1 ps (its single 97 ps allowance) | pass, worst margin 2.7 ps (bank 3 to lane 3, 99 allowed, 96.3 routed) |
| pins over 120 ps slew at die level (compute slow / fast, memory slow / fast) | 1119 / 101, 42 / 0 | 9 / 4, 0 / 0 |
| each die's netlist against its RTL (`make equiv`) | both equal, and the planted swap and drop refused on each die | both equal, and the planted swap and drop refused on each die |
| static drop at 3.6 W/mm2 | compute die grid 17.0 / 19.7 mV of 10 (VDD / VSS), with OpenSTA power 20.9 / 24.3 mV; the `lane_ft` VSS path with OpenSTA power 35.9 mV of 35; partition grids, memory die grid, bond estimate and every other path pass | compute die grid 17.0 / 19.7 mV of 10 (VDD / VSS), with OpenSTA power 21.1 / 24.4 mV; the `lane_ft` VSS path with OpenSTA power 35.3 mV of 35; partition grids, memory die grid, bond estimate and every other path pass |
| block sign-off (timing, layout, decks, logic; fresh process) | every block passes its 19 checks | every block passes its 19 checks |
| die-top sign-off (`make signoff-dies` at fe2502c; no deck) | logic and layout pass on both dies; timing open: setup -391.8 ps and 1072 slew pins (compute), 41 slew pins (memory), and the `tool:` rows | logic and layout pass on both dies; timing open: the `tool:` rows (unscaled die clock wire, bare-wire ports, budgets from the partitions' arrival) and the reset slew, 285.5 ps at `u_lane3/rst_n` |
| the bank's last two equivalence points (`make equiv-points`) | 2 of 2 proved | 2 of 2 proved |

Two later runs used the 5518ed9 results in the same clone, with the block
and die flows unchanged: the die tops' sign-off (run record "Sign-off of the
stack A die tops", fe2502c) and four rebuilds of each flow's lane with the
clock estimate's uncertainty at 8, 9, 11 and 12 ps (run record "Rerun noise
of the compute die's internal setup", 74c2130 for the baseline and 0c0af36
for the planner). Since then the die route writes its database with the
pads' COVER BUMP class, which `make release-a` has not yet been through.

The power density that the grids are designed for, 3.6 W/mm2, is the `lsu`'s
2.83 W/mm2 at full testbench traffic plus 27% margin (run record "Power of
stack A at full traffic", measured on 76.8 um tiles). The compute die grid
has north-south M9 straps, 1600 nm wide at 2880 nm, and misses its 10 mV
share because the package feeds the die at its north and south edges only
(run record "Compute die grid at the design figure").

Earlier runs are recorded in the run records "Release 1.0 run of stack A"
(f648954, 1920 nm), "Release 1.1 run of stack A at 2880 nm" (c99e90b),
"Release 1.2 run of stack A" (6b0208c) and "Release 1.3 run of stack A"
(f0b8701). The f0b8701 run met the routed clock check with a 20 ps
uncertainty and missed output hold at block sign-off on the planner's
`bank` (-4.6 ps) and `lane_ft` (-2.2 ps).

### What release 1.3 contains

- `d2dplan` 1.3: bump and pin planning, feedthroughs, budgets per transfer
  with each transfer's skew from a clock arrival file (`--clocks`) plus the
  file's uncertainty, a bond input's minimum delay of the hold margin less
  its hold share, budget lines for package ports, resets and the clock pin,
  tie-low outputs beside unused channel inputs, the 3Dblox assembly and
  reasons; `d2dplan --version`.
- The Tcl package `d2d` 1.3 and the mating checker `d2dcheck`.
- A user guide, tried on the reduced stack.
- Stack A at 2880 nm with 80640 nm tiles. The CI stack stays at 1920 nm.
- Block flow, shared by the baseline: hold repaired to 20 ps with a 15 ps
  setup margin, slew repaired to 70% of the limit, a hold ECO after the tree
  and after global routing (`hold_eco.tcl`), the wrapper's feedthrough
  buffers kept through global placement and given port buffers, a wrapper
  buffer between two port buffers removed, and the lane hardened from its
  own synthesized netlist and a gate-level wrapper in both flows.
- Stack A's clock estimate from each flow's own measured trees with a 10 ps
  uncertainty, and `make tree-figures`, which measures each master's tree
  on a run's routed blocks, the planner's chain included.
- Flows: a 440 nm die clock on M8 and M9, the floorplan clock estimate, M9
  supply straps, the routed clock check, the check of undriven partition
  inputs, die-level electrical and antenna checks, drop analysis at the
  measured design figure, and `make release-a`.
- Planted bugs in the planner's planning steps and its SDC writer, caught in
  CI.

## Status

Figures name the run that made them. Run records are in `runs/`.

### CI

`bash .ci/run` passed on a clean clone of commit 45caaa7 with an empty HOME:
15 of 15 targets in 30 minutes 24 seconds with no other run on the machine,
over the 20 minutes aimed at, with `make ci-stack` (1809 s) setting the pace
and `make mutants` (1173 s, 10 rows judged and all caught) beside it. Later
commits change documents only. At aacd531 it took 26 minutes 32 seconds
(`make ci-stack` 1581 s) on the same machine, and at 94b41a1,
beside full-size runs of stack A, 31 minutes 18 seconds; on an earlier
machine 040d752 took 15 minutes 56 seconds.

### Parts

| part | state |
|---|---|
| specification, data formats, design review table, user guide | written; `make spec-check` recomputes every derived figure |
| test stack RTL, testbench with reference model | written, with the poison flag and the edge-cleared SRAM inputs; A, B and CI configurations pass, with and without check bits, and the SRAM input check passes at every SRAM |
| planner engine, Tcl layer, mating checker | written and tested on small cases, the reduced stack and stacks A and B |
| stack A baseline and planner run, release 2.0 | release 1.3, the 2.0 planner at 8a1f18a and the baseline rebuilt at 894126e: every bar that one run judges met at die and block level; compute die internal setup 4.4 ps and hold 0.8 ps under the lowest of the baseline's five runs, every planner lane run below every baseline run on setup; the compute die grid misses its share |
| current design at 2560 nm | stacks A and B before and after the drop laid out in both flows; every bar that one run judges met on all four; internal bar missed on stack A before the drop (compute setup 23.4 ps under the lowest of five baseline runs, memory setup 4.0 ps behind its one run), after it (compute hold 0.5 ps under the lowest of five) and on stack B after it (memory setup 197.0 ps behind its one run); every other comparison met |
| static IR drop | built; on the current design the compute die grid misses its 10 mV share in every run measured (stack A both flows, stack B's planner), and every path meets 35 mV |
| stack B, release 2.0 | frozen, baseline rebuilt at c1a625d and at 894126e, planner run five times; the fifth (f0aeef6) meets every bar but the compute die's internal setup and hold (38.2 and 2.4 ps under the lowest of the 894126e baseline's five runs) |
| netlist drop, release 2.0 | replay keeps every earlier signal on both stacks; both drop baselines rebuilt (8a1f18a); every bar met on both stacks but the memory die's internal setup (21.3 ps below the drop baseline's rerun spread on stack A, 92.4 ps behind on stack B); stack A's compute die meets its internal bar by 0.6 ps over the drop baseline's five runs |

Everything that is missed, failing, unbuilt or weak is in the known
issues (`doc/`).
