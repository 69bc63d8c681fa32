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
vector lanes under a flipped memory die with four banks (stack A), and a
reduced two-lane stack for CI.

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
| `signoff/` | `signoff` configurations of the stack A and CI blocks |
| `tests/cases/stack/` | test stack RTL, die tops, testbench and reference model |
| `tests/cases/stack_a/`, `tests/cases/stack_ci/` | placements, bump plans and flow settings of each stack |
| `tests/plan/`, `tests/tcl/`, `tests/threedblox/` | behaviour tests of the planner, the Tcl layer and the 3Dblox convention |
| `tests/mutants/` | planted-bug table and runner |
| `doc/` | specification, data formats, test stack, design review table, known issues |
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
| `make ir-test`, `make equiv-test`, `make power-test` | the drop analysis, the die equivalence check, the decision of a block's undecided points and the power summary, on small committed cases |
| `make spec-check` | recomputes the specification's derived figures |
| `make ci-stack` | the reduced stack from RTL through the planner to routed blocks and die tops, with mating and driven-input checks |
| `make mutants` | plants every row of `tests/mutants/table.tsv` and requires its check to fail |

Full-size runs are outside CI: `make baseline-a`, `make sta-a`, `make
length-a`, `make planner-a`, `make ir RUN=...`, `make equiv RUN=...`, `make
power-a RUN=...`, `make signoff-blocks SIGNOFF_RUN=baseline|planner`, `make equiv-points
SIGNOFF_RUN=baseline|planner|edge`, `make release-a`, and `make rebuild-all`, which
rebuilds every result of stack A from the committed files.

## Release 1.2

Release 1.2 is the planner on the nine-instance stack A at the 2880 nm pitch.
Its figures come from one run of `make release-a` at commit 6b0208c from a
clean clone with an empty build folder (run record "Release 1.2 run of stack
A"), in which the baseline was rebuilt with the same floorplans, die tops,
die clock and block flow as the planner's stack. Block sign-off and the
bank's point proof ran by hand in the same clone, in fresh processes, and the
release target ran them again into the same folders. Later commits change
documents, run records and the flow for the next run only, and are named
where they matter.

### Bars of the request

| bar | baseline (6b0208c) | planner (6b0208c) | state |
|---|---|---|---|
| no unmated, misaligned, net- or cell-mismatched bump (`d2dcheck` on the written assembly, with `read_3dbx`) | mates by construction | 1738 of 1738 matched, `check_3dblox` 0 markers | met |
| bump over pin on the routed blocks and dies | not measured | 3641 of 3641 before and after routing | met |
| every bump-to-register path meets setup and hold, slow and fast, 5% derate, every instance | compute slow: 201 bond ports fail, setup -652.9 ps; compute fast: 4 fail, -99.5 ps; memory met | flat STA of each die: every bond port met at both corners (worst: memory slow setup +32.8 ps, memory fast hold +12.0 ps) | met at the die level; the planner's `lane_ft` misses setup by 4.1 ps at block sign-off and the routed clock check misses by 0.2 ps (below) |
| internal WNS and TNS no worse than the baseline beyond rerun noise | compute: setup +238.4, fast hold +24.1; memory: setup +420.1, fast hold +22.9; every TNS 0 | compute: setup +225.6 (-12.8), fast hold +23.1 (-1.0); memory: setup +381.9 (-38.2), fast hold +23.9; every TNS 0 | not met on setup of either die; rerun noise not measured at this commit |
| no new DRC violation | 0 on every block and both die tops | 0 on every block and both die tops (router; antenna check of the die tops) | met |
| interface routed length at least 15% below the baseline | 235,489 um | 82,254.6 um, 65.1% below | met |

Blocks, from the final ORFS reports (setup at slow, hold at fast): baseline
`lsu` +140.1 / +8.5 ps, `lane_ft` +7.1 / +13.8, `bank` +148.9 / +7.0;
planner `lsu` +18.2 / +9.4, `lane_ft` -4.1 / +5.3, `bank` +13.2 / +0.6.
`signoff` passes every check that it can run on every baseline block and on
the planner's `lsu` and `bank`. The planner's `lane_ft` fails slack only, on
a short pass-through from `ft_bank_lsu_ready_w0[0]` to
`ft_bank_lsu_ready_b[0]` whose 57 ps window held three cells (61.1 ps): a
port buffer, the wrapper's `u_ft_37` and a second port buffer.

The planner's blocks now meet hold at block level, which release 1.1 missed
on all three. Three changes did it: a bond input's minimum delay no longer
counts the capture register's hold time twice, a hold ECO of the block flow
buffers or swaps to RVT the cells of endpoints that repair leaves short, and
the wrapper's feedthrough buffers survive the stock buffer removal. The
routed clock check fails by 0.2 ps on 162 of 952 transfers (bank 3 to lane 3,
96 ps allowed, 96.2 routed), because the routed lanes clock 15 to 18 ps
before the floorplan estimate, whose tree insertion figures still come from
the 1920 nm blocks. Flat STA, which times each bond port against its own
copy's registers, meets every bond port. With the same lane netlist in both
flows the compute die's internal setup gap fell from 31.4 to 12.8 ps. The
memory die is now 38.2 ps behind, on a path from `cmd_addr[5]` through a
39.6 ps hold buffer to an SRAM address, with the SRAM clocked 32 ps before
the register.

### Other figures of the release run

| item | baseline | planner |
|---|---|---|
| die tops: unrouted nets, DRC, antenna | 0, 0, 0 on both dies | 0, 0, 0 on both dies |
| undriven partition inputs of the routed dies (`check_driven`) | 0 | 0 |
| routed clock check (`check_clock`, 952 transfers) | pass, worst margin 5.1 ps | fails, 162 transfers over, worst -0.2 ps |
| pins over 120 ps slew at die level (compute slow / fast, memory slow / fast) | 1095 / 100, 42 / 0 | 8 / 4, 0 / 0 |
| each die's netlist against its RTL (`make equiv`) | both equal | both equal |
| static drop at 3.6 W/mm2 | compute die grid 17.0 / 19.7 mV of 10 (VDD / VSS), with OpenSTA power 21.0 / 24.3; the `lane_ft` VSS path with OpenSTA power 36.0 mV of 35; every other figure passes | the same, with OpenSTA power 21.1 / 24.4 mV on the compute die grid |
| block sign-off (timing, layout, decks, logic; fresh process) | every block passes its 19 checks; power and ir stay open without a block bench | `lsu` and `bank` pass their 19 checks (hold +14.5 and +1.9 ps); `lane_ft` fails slack, setup -4.1 ps on 2 of 375 endpoints |
| the bank's last two equivalence points (`decide_points.py`) | proved | proved |

`release-status.txt` of the run ends with `planner-a 2` (the clock check),
`ir-baseline 2` and `ir-planner 2` (the compute die grid) and
`signoff-planner 2` (the `lane_ft`); every other stage exits 0.

The power density that the grids are designed for, 3.6 W/mm2, is the `lsu`'s
2.83 W/mm2 at full testbench traffic plus 27% margin (run record "Power of
stack A at full traffic", measured on 76.8 um tiles). The compute die grid
has north-south M9 straps, 1600 nm wide at 2880 nm, and misses its 10 mV
share because the package feeds the die at its north and south edges only
(run record "Compute die grid at the design figure").

Releases 1.0 (f648954, 1920 nm) and 1.1 (c99e90b, 2880 nm) are recorded in
the run records "Release 1.0 run of stack A" and "Release 1.1 run of stack A
at 2880 nm".

### What release 1.2 contains

- `d2dplan` 1.2: bump and pin planning, feedthroughs, budgets per transfer
  with each transfer's skew from a clock arrival file (`--clocks`) plus the
  file's uncertainty, a bond input's minimum delay of the hold margin less
  its hold share, budget lines for package ports, resets and the clock pin,
  tie-low outputs beside unused channel inputs, the 3Dblox assembly and
  reasons; `d2dplan --version`.
- The Tcl package `d2d` 1.2 and the mating checker `d2dcheck`.
- A user guide (`doc/user-guide.rst`), tried on the reduced stack.
- Stack A at 2880 nm with 80640 nm tiles. The CI stack stays at 1920 nm.
- Block flow, shared by the baseline: hold repaired to 20 ps with a 15 ps
  setup margin, slew repaired to 70% of the limit, a hold ECO after the tree
  and after global routing (`hold_eco.tcl`), the wrapper's feedthrough
  buffers kept through global placement and given port buffers, and the
  lane hardened from its own synthesized netlist and a gate-level wrapper in
  both flows.
- Flows: a 440 nm die clock on M8 and M9, the floorplan clock estimate, M9
  supply straps, the routed clock check, the check of undriven partition
  inputs, die-level electrical and antenna checks, drop analysis at the
  measured design figure, and `make release-a`.
- Planted bugs in the planner's planning steps and its SDC writer, caught in
  CI.

## Status

Figures name the run that made them. Run records are in `runs/`.

### CI

`bash .ci/run` passed on a clean clone of commit 5b98394 with an empty HOME:
14 of 14 targets in 17 minutes 43 seconds. `make ci-stack` (19 steps,
1057 s, beside the other targets) routes both die tops of the reduced stack
at 1920 nm with the M9 straps and the 440 nm die clock, requires them clean
and checks that every partition input is driven. The planted-bug table has
10 rows (one equivalent, nine caught), five of them in the planner's
planning steps and its budget SDC writer, and `make mutants` caught all nine
in that run (610 s). Later commits change documents and run records only.
The testbench plants five more bugs in the RTL, all caught.

### Parts

| part | state |
|---|---|
| specification, data formats, design review table, user guide | written; `make spec-check` recomputes every derived figure |
| test stack RTL, testbench with reference model | written; A, B and CI configurations pass |
| planner engine, Tcl layer, mating checker | written and tested on small cases, the reduced stack and stack A |
| stack A baseline and planner run | rebuilt together at 2880 nm in the release run; the die-level timing bar is met, the planner's `lane_ft` misses setup by 4.1 ps at block sign-off, the routed clock check misses by 0.2 ps, and internal setup on both dies and the compute die grid are missed |
| static IR drop | built; the compute die grid misses its share on both runs, every path meets 35 mV at the design figure |
| stack B and the netlist drop | not started; there is no stack B case |

Everything that is missed, failing, unbuilt or weak is in
`doc/known-issues.rst`.
