# User guide: the reduced stack by hand

We took the reduced stack (`tests/cases/stack_ci`) through the planner the
way a block owner new to the tool would, using only the commands of the user
guide, section "Worked example: the reduced stack". Everything ran in scratch
folders outside the repository on commit 558c7ec, with three cores. The first
pass (`ci-example`) followed the first draft of the guide and found the faults
below. The guide was then fixed, and a second pass ran the fixed commands
exactly as written, extracted from the guide by a script, in a fresh folder.

## What was unclear or wrong

**The master databases were symbolic links.** The draft linked each master's
`2_floorplan.odb` into the work folder under a short name (`ln -s`). Both
exports then failed right after the die database was written:

```
d2d: finding register locations of lsu after a quick global placement
Error: die.tcl, 14 ORD-0007
```

`d2d::export_floorplan` copies each master database with Tcl's `file copy`
before the quick placement, and `file copy` copies a link as a link. The
relative target does not exist from the scratch folder where the copy lands,
so the child `openroad` could not read it, and only the message id came back.
The guide now copies the databases with `cp` and says why under "Export". The
Tcl layer is unchanged (it is outside this change), so the weak message and
the link copy remain.

**`apply.tcl` was only described.** The draft told the reader to put the
`d2d::apply_changes` call "after the same two lines that load the package".
The example now shows the whole script.

**The planner's answer was described wrongly.** The draft said the planner
prints its output folder. It prints one line with the signal and link counts,
the tolerance and the folder, which the guide now quotes.

**Smaller points.** The export fragment used a `$tech_lef` that it never set,
the guide did not say that `NAME` in the assembly path is the bump plan's
name, and it did not say that every path given to `make -C $REPO` must be
absolute. All three are fixed. The bank hardening step was followed by the
block check, which the draft did not mention, and the guide now gives it.

| place in the guide | before | after |
|---|---|---|
| preparing the inputs | `ln -s` of each master database, export fails with `ORD-0007` | `cp`, export passes |
| apply | call described in words | full `apply.tcl` |
| plan | "prints the path of its output folder" | quotes the real line |
| export fragment | `$tech_lef` unset | set from `FLOW_HOME` |
| harden | no check of the routed pins | `make block-check ... VARIANT=hard PINS=...` |
| netlist drop | not in the example | floorplans with `CHECK_BITS 1`, replay with `--previous` |

## Results

The second pass ran every command of the example without a change other than
`REPO`, and its planner outputs are byte-identical to the first pass
(`decisions.json`, `changes.json`, `report.txt` and the bump maps, both before
and after the drop). The script that ran it stopped on a syntax fault of its
own (a step label) before the drop inputs, so those last steps were started
again from the same extracted lines.

| step | time (second pass) | result |
|---|---|---|
| planner build, master floorplans, abstract LEFs | 4:29 | `d2dplan 1.0`, three `2_floorplan.odb` |
| die-top netlists | 0:01 | `compute_die, 3 partitions, 2 port assigns held back` |
| build and export both dies | 0:46 | `compute.fp.json`, `memory.fp.json` |
| plan | under 1 s | 148 registered and 2 unregistered signals in 32 links, 16 links on feedthroughs |
| apply, `d2dcheck`, `check_3dblox` | 0:04 | status 0, `2 dies, 0 markers` |
| harden the bank | 10:14 (13:23 in the first pass) | router 0 violations |
| block check of the routed bank | 0:01 | `check_block: 10 passed, 0 failed` |
| drop: master floorplans with `CHECK_BITS 1` | 2:37 | three `2_floorplan.odb` |
| drop: LEFs, netlists, exports, plan, apply, `d2dcheck` | 0:55 | 172 signals, status 0 |

From the reports:

```
d2dplan: planned 150 bond signals in 32 links on stack_ci, tolerance 960 nm, output in plan
  lane/bank#0: 2 instance pairs (u_lane0/u_bank0, u_lane1/u_bank1), 192 signal sites, 14 over SRAM
d2dcheck: 278 top, 278 bottom, 278 matched; read_3dbx compared 556, differing 0
check_3dblox: 2 dies, 0 markers
bank 6_finish.rpt: 143.59 slack (MET) on clk_mem, slow; 18.28 slack (MET) on clk_mem, fast
check_block: 10 passed, 0 failed
d2dplan: planned 172 bond signals in 32 links on stack_ci, tolerance 960 nm, output in plan
  added d2d_lane0_rd_data[26] at site (24, 14)
d2dcheck (drop): 300 top, 300 bottom, 300 matched; read_3dbx compared 600, differing 0
```

The `d2dcheck` lines are summaries of its JSON, and the bank line is
condensed from the two `slack (MET)` lines of the `clk_mem` path group. The
reasons of the first plan are all `capacity` (64 signals, every load-store
bit). After the drop all 150 earlier signals keep their sites, all 308
earlier pins their rectangles and all 32 links their routes, and 30 kept
signals carry `replay` (20 of them were `capacity` before, because `replay`
comes first). Applying the first change list against the drop's exports was
refused as stale, and no output folder was written.

The release number was tested on its own. `d2dplan --version` prints
`d2dplan 1.0`, and the new test in `tests/plan` failed on a build with the
CMake project version set to 1.1 (`'d2dplan 1.1\n' == 'd2dplan 1.0\n'`).
The new Tcl tests failed on a copy of the package with both version lines
set to 1.1 (`provided version is '1.1', expected '1.0'`), and a copy with only
`package provide` changed does not load at all. After the change,
`make d2dplan-test` (41 of 41), `make plan-test` (160 passed) and
`make tcl-test` (26 passed) pass.

## Not run or not checked

Only the bank was hardened. The `lsu` and `lane_ft` were not, so no
bump-over-pin check on routed blocks was run (`make ci-stack` does that). The
drop run was planned, applied and mated, but not hardened. No refusal of
`replay: ... kept decisions would move` was produced, because the check bits
fit beside the kept sites. The die tops, flat STA and the interface length
are outside the reduced stack's chain and were not run. The refusal messages
quoted in the guide's table were not all produced here. We produced three
(a top die written MZ, a pitch of 1900 nm and an unknown key in the bump
plan) and the stale change list of `d2d::apply_changes`.
