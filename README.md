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
| `make clock-test` | the floorplan clock estimate and the routed clock check on small hand-worked cases |
| `make ir-test`, `make equiv-test`, `make power-test` | the drop analysis, the die equivalence check, the decision of a block's undecided points and the power summary, on small committed cases |
| `make spec-check` | recomputes the specification's derived figures |
| `make ci-stack` | the reduced stack from RTL through the planner to routed blocks and die tops, with mating and driven-input checks |
| `make mutants` | plants every row of `tests/mutants/table.tsv` and requires its check to fail |

Full-size runs are outside CI: `make baseline-a`, `make sta-a`, `make
length-a`, `make planner-a`, `make ir RUN=...`, `make equiv RUN=...`, `make
power-a RUN=...`, `make signoff-blocks SIGNOFF_RUN=baseline|planner`, `make equiv-points
SIGNOFF_RUN=baseline|planner|edge`, `make release-a`, and `make rebuild-all`, which
rebuilds every result of stack A from the committed files.

## Status

Figures name the run that made them. Run records are in `runs/`.

### CI

`bash .ci/run` passed on a clean clone of commit eb7d720 with an empty HOME
(10 targets, 34 minutes on a loaded machine), and the CI of the last landing
passed in 19 minutes. It now also runs `ir-test` and `equiv-test`. The
reduced stack (`make ci-stack`) mates 278 of 278 bumps, agrees with
`read_3dbx`, gives no `check_3dblox` marker and passes every pin check on
the routed blocks. Since the unused channel inputs were tied, it also routes
both die tops with no DRC violation and finds every partition input driven
(run record "Tie outputs on unused channel inputs"). The planted-bug table has 10 rows (one equivalent, nine
caught), one of them in the block flow's settings and one in the budget SDC
that the planner writes. Five of them are in the planner's planning steps
(frames, replay, budgets and the SDC writer). `make mutants` caught all nine
in 703 s on 2 cores at commit 4c1146a (`build/plantests/mutants`), against
536 s for the first five rows at commit 73b45c7. A sixth planner row did not compile and is
kept in `tests/mutants/retired.tsv`. The testbench plants five more bugs in
the RTL, all caught.

### Stack A against the bars

The baseline ran from commit c76779a ("Baseline on stack A"). The planner
figures come from the full run of commit 32a75c9 in `build/stack/stack_a_edge`
("Stack A planner: full run against the baseline", section "Edge pins half a
step apart"). The earlier full run of commit 4603d8a is in the same record.

| bar | baseline | planner (32a75c9) | state |
|---|---|---|---|
| no unmated, misaligned, net- or cell-mismatched bump (`d2dcheck` on the written assembly, with `read_3dbx`) | 2554 of 2554 matched | 2554 of 2554 matched, 5108 positions agree | met |
| bump over pin on the routed dies | not measured | 3413 of 3413 checks | met |
| every bump-to-register path meets setup and hold, slow and fast, 5% derate, every instance | compute: setup -482.1 ps (451 ports), hold -234.2 ps (273 ports); memory: hold -14.6 ps (136 ports) | compute slow: setup +195.1, hold +30.3 ps; compute fast: setup +292.7, hold -13.3 ps on 82 inputs of lanes 2 and 3; memory: setup +14.5, hold +21.9 ps | not met (compute die, fast hold) |
| internal WNS and TNS no worse than the baseline beyond its noise | compute: setup +214.0, fast hold -22.0 ps / TNS -1756.7; memory: setup +352.8, fast hold +6.7 ps; noise over seeds 1 to 3 below 0.1 ps | compute: setup +235.1, fast hold +8.6 ps; memory: setup +363.8, fast hold +20.6 ps; every TNS 0 | met |
| no new DRC violation | 0 on every block and both die tops | 0 on every block (router; sign-off sample of the 4603d8a blocks) and both die tops | met |
| interface routed length at least 15% below the baseline | 231,676 um, the same over seeds 1 to 3 | 77,391 um, 66.6% below | met |
| each die's final netlist equal to its RTL | both dies equal (die top), blocks proved, the bank's last 2 points by `make equiv-points` | both dies equal (die top), `lsu` and `lane_ft` proved, `bank` 6984 of 6986 points by the signoff logic group on the 32a75c9 blocks and the last 2 by `make equiv-points` | met |

The compute die's hold miss comes from its clock: the die top has no cells,
and lane 3's registers clock about 85 ps after the die's mean over one
unbuffered wire. Drawing that wire wider made it worse and was reverted.

### Other figures of stack A

| item | figure | run |
|---|---|---|
| planner blocks, setup / hold WNS | `lsu` +1.9 / +3.0 ps, `lane_ft` +6.8 / +0.9 ps, `bank` +4.6 / +6.5 ps | 32a75c9 |
| block sign-off | baseline: every check that ran passes; planner blocks of the 4603d8a run: `lsu` fails electrical (2 pins over the 120 ps slew limit), the rest pass; the 32a75c9 blocks are not signed off; power and ir cannot run without a block bench | "Sign-off of the stack A baseline blocks" |
| static drop, design figure 1 W/mm2 | partition grids at most 1.45 mV of 20, memory die grid 0.02 of 4, bond 0.04 of 1 (estimate), compute die grid 66.9 mV of 10 | "Static IR drop on the stack A baseline", both runs |
| supply reach | all nine partition copies reach a pad on both dies | same |

### Parts

| part | state |
|---|---|
| specification, data formats, design review table | written; `make spec-check` recomputes every derived figure |
| test stack RTL, testbench with reference model | written; A, B and CI configurations pass |
| planner engine, Tcl layer, mating checker | written and tested on small cases, the reduced stack and stack A |
| stack A baseline | routed, extracted, timed flat, measured, signed off at block level, drop analysed; seeds 1 to 3 agree |
| stack A planner run | routed, extracted, timed flat and measured; misses only the compute die's fast-corner hold |
| static IR drop | built; the compute die grid misses its share on both runs |
| stack B and the netlist drop | not started; there is no stack B case |

Everything that is missed, failing, unbuilt or weak is in
`doc/known-issues.rst`.
