# Stack flow

The stack flow takes a test stack from its RTL through the planner to routed
blocks and checks the result by reading back what it wrote. It is the only
place where the parts meet: the block flow, the `d2d` Tcl package, `d2dplan`,
`d2dcheck` and, at full size, the die-top flow, flat STA and the length
measurement. `run_stack.sh` is a plain sequence of those tools, and
`stack_files.py` does the few file steps between them.

`make ci-stack` runs it on `tests/cases/stack_ci` in CI, up to the routed die
tops. `make planner-a` and `make planner-b` run it on `tests/cases/stack_a` and
`tests/cases/stack_b` and go on to the die tops' measurements.
Everything goes to `build/stack/STACK/`, and every stage keeps its database.

## Stages

| step | tools | result in `build/stack/STACK/` |
|---|---|---|
| `planner-build` | cmake | `../d2dplan/d2dplan` |
| `floorplan-masters` | `make block-floorplan-all` | `blocks/STACK/MASTER/.../floorplan/2_floorplan.odb` |
| `die-netlists` | yosys (`read_slang`), `stack_files.py die-netlist` | `netlists/DIE_die.v`, `netlists/DIE_die.export.v` |
| `die-floorplans` | `write_abstract_lef`, `d2d::build_die_floorplan`, `d2d::export_floorplan` | `floorplan/MASTER.lef`, `floorplan/DIE.odb`, `floorplan/DIE.fp.json` |
| `plan` | `d2dplan plan`, `stack_files.py harden-list` | `plan/` as the data formats document lists it, `harden.txt` |
| `apply-changes` | `d2d::apply_changes`, `stack_files.py free-pins` | `applied/`, `pins/HARDENED.pins.tcl` |
| `harden-blocks` | `make block-harden`, one job a hardened master | `blocks/STACK/HARDENED/.../hard/6_final.odb` and views |
| `d2dcheck` | `d2dcheck` with the `read_3dbx` comparison | `checks/d2dcheck.json` |
| `check-3dblox` | `read_3dbx` and `check_3dblox` in a fresh `openroad` | log only |
| `bump-over-pin` | `check_pins.py` in `openroad -python` | log only |
| `die-tops` | `make die-tops` with `RUN` set to `run/` | `run/die/` |
| `die-tops-clean` | reads `run/die/DIE/route.summary` | log only |
| `driven-inputs` | `make check-driven` with `RUN` set to `run/` | `run/driven/` |
| `flat-sta`, `interface-length` | `make sta`, `make length` with `RUN` set to `run/` (full size only) | `run/sta/`, `run/length/` |
| `baseline-compare` | `compare.py` (full size only) | `compare.md` |

A step that fails stops the chain, and every later step is reported as failed
and not run. The run ends with a line `N passed, N failed` over the steps.

A stage is redone when its inputs change in content. The script keeps a
SHA-256 digest of every input file of a stage, and of the stage's own
commands, in `stamps/` and compares it before the stage runs. A file that is
only touched does not rerun the stage, and an edited RTL file, bump plan or
script always does. A stale stage removes its old outputs first, because ORFS
itself goes by file dates. The checks always run.

## Three gaps the flow bridges

These are handled here because no part owns them yet. Each has a known-issue
entry.

**Port-to-port assigns.** The compute die forwards `clk_mem` and `rst_mem_n`
to the memory die with an `assign` between two die ports. OpenDB makes that
one net with two ports, and the floorplan export allows one port a net. The
flow therefore builds the die floorplan from a copy of the die top without the
assign (`DIE_die.export.v`), so the export lists `clk_mem` and `d2d_clk_mem`
as two nets with no partition pins. The planner's die-top netlist carries no
assign either, and `d2d::apply_changes` needs it that way, because with the
assign OpenDB names the merged net `clk_mem` and the `d2d_clk_mem` bump finds
no net. The die tops are built in `run/`, from a copy of the plan
whose die-top netlists have the assigns put back.

**Ports without a planned pin.** The planner places pins for bond signals and
feedthroughs only. Clocks, resets and the load-store unit's host ports get
none. The block flow would put such ports on free sites itself, but the flow
writes them into the pin file first, so that the pin check can hold every pin
of a routed block to a rectangle written before hardening. `free-pins` appends
them to each pin file on free bump sites of the master, west column first. A
free site is a site that is no supply site in any copy, has no bump over it in
any copy and whose pad square is clear of the SRAMs. Each pin sits on the M7
track nearest the site centre with the length of the planner's bond pins. In
stack CI this places `clk` and `rst_n` of the lane and bank and 73 ports of
the `lsu`.

**Wrapper hardening.** The planner's feedthrough wrapper instances
`BUFx2_ASAP7_75t_R` cells, which the RTL reader of the synthesis step does not
know, and it instances the master without its parameters. The flow therefore
hardens a wrapper from one netlist file that holds the master's synthesized
floorplan netlist followed by the wrapper, so the wrapped master keeps its
parameters and the buffers are library cells.

## Checks

| check | passes when | known to fail on |
|---|---|---|
| `d2dcheck` | exit status 0: every bump mates, and OpenROAD's `read_3dbx` places every bump where `d2dcheck` does | the plan with two bump nets swapped in the memory bump map (2 net mismatches) |
| `check-3dblox` | `read_3dbx` loads two dies and `check_3dblox` reports no marker | the plan with the memory die lifted to z = 90 um (floating chip, invalid connection) |
| `bump-over-pin` | every pin of every routed block equals its change-list rectangle (or its free-pin rectangle), every bump in the applied die database equals its bump map entry, and every partition pin on a registered signal bump has its centre inside that bump's pad square in every copy | a change list with one pin moved up one pitch |
| `die-tops-clean` | both routed die tops report 0 unrouted nets and 0 DRC violations | a route summary with 3 DRC violations, and a missing one (tried by hand, not in CI) |
| `driven-inputs` | every input pin of every partition in the routed die tops has exactly one driver, a die input port or a partition output | `tests/cases/driven/open_channel.v` (an open channel input, a constant input and a net with two drivers) |

The three broken copies are made by `stack_files.py break` in `checks/` on
every run, and the step passes only when the check exits with status 1. The
driven-input check is shown the committed cases `tied.v` (must pass) and
`open_channel.v` (must fail) on every run.

`check_driven.py` reads a die-top netlist and the port directions of every
master, from a LEF (`--lef`) or from Verilog headers (`--verilog`). `make
check-driven RUN=DIR` writes each routed die top of `DIR` as Verilog with
OpenROAD's `write_verilog` and checks it against the hardened masters' LEFs
and the bump LEF. A pad pin is `INOUT` and counts as neither driver nor load.
The check exits with 1 on an undriven input, an input on a constant or a net
with several drivers, and with 2 when it cannot read its inputs or finds no
partition input at all. The inputs at risk are the channel inputs that a lane
copy does not use. Each drives a gate inside the block, so the die top joins
it to the tie-low output beside it in the wrapper instead of leaving it open
(run record "Tie outputs on unused channel inputs").

Unregistered signals (`d2d_clk_mem`, `d2d_rst_mem_n`) are counted but not
held to bump over pin, because the planner gives them no partition pin and
the die top routes them to every partition that uses them.

## Kept signals across a netlist drop

A netlist drop must leave every signal that survives it on its old bump and
pin. `kept_signals.py` holds a plan and its pin files after the drop to those
from before.

```
python3 flow/stack/kept_signals.py --before-plan DIR --after-plan DIR \
    --before-pins DIR --after-pins DIR [--out FILE]
```

A plan folder is a `d2dplan` output folder, and the bump maps are read from
its `bumpmaps/`. A pins folder holds the `MASTER.pins.tcl` files of the
hardened masters. A signal bump is matched by die and net, and it has moved
when its x, y or bump cell changed. A pin is matched by master and pin name,
and it has moved when its layer, location or size changed. Coordinates are
compared in whole nanometres, so `1.44` and `1.440` are the same place. The
port field of a bump map line is not compared.

Supply bumps have no signal to follow. The supply sites of each die (x, y and
net) must be the same before and after, and every site found on one side only
counts as a moved bump. Supply sites do not enter the kept count. A bump map
or pins file that exists before and is missing after counts every one of its
entries as moved, and the report names the missing file. A file that appears
only after counts its entries as added.

The report has one line for each moved, added and removed entry, for example
on a stack A plan of the 2880 nm layout with one pin of `lsu` moved up one
pitch

```
moved pin lsu cmd_credit[1]: M7 80.592 21.504 0.032 0.192 -> M7 80.592 24.384 0.032 0.192
kept_signals: 3644 kept, 1 moved, 0 added, 0 removed
```

and ends with the count line, taken over bumps and pins together. It goes to
standard output and, with `--out`, to a file as well. Added and removed
signals are normal in a drop and do not fail the check.

| exit status | meaning |
|---|---|
| 0 | no bump or pin moved |
| 1 | at least one bump or pin moved, or a file of the earlier side is missing |
| 2 | an input cannot be read: a missing folder, a folder without bump maps or pins files, a line that does not parse, or a net, supply site or pin that appears twice in one file |

With status 2 the check prints one line `kept_signals: error: FILE:LINE: reason`
on standard error, with line 0 when the fault is in a folder or a whole file.

A stack A plan and its pins compared with themselves give 3645 kept (1908
signal bumps and 1737 pins) and status 0, and a copy with one pin moved gives
status 1. The chain runs it as step `kept-signals` when it replays an earlier
run (`STACK_PREVIOUS_WORK`, set by `make drop-a` and `make drop-b`), right
after the change list is applied and before any block is hardened again.

## Make targets

| target | what it runs |
|---|---|
| `make ci-stack` | the chain on stack CI, up to the routed die tops and their driven-input check |
| `make check-driven RUN=DIR [DRIVEN_OUT=DIR]` | the driven-input check on the routed die tops of a run folder |
| `make planner-a` | the chain on stack A, then die tops, flat STA at both corners, interface length and the comparison with `build/die/stack_a/baseline` |
| `make planner-b` | the same on stack B, compared with `build/die/stack_b/baseline` |
| `make drop-a` | the netlist drop on stack A: the baseline rebuilt in `build/die/stack_a/baseline_drop` with its flat STA, clock check, length and driven-input check, and the chain replaying the planner run before the drop in `build/stack/stack_a_drop` |
| `make drop-baseline-a`, `make drop-planner-a` | either half of `make drop-a` alone |
| `make drop-plan-a` | the replay alone, up to the kept-signal check, with no block hardened |
| `make rebuild-all` | the release runs of stacks A and B with their rerun noise, then the release runs of the netlist drop (`make release-drop-a`, `make release-drop-b`) |

The drop targets have `-b` forms for stack B (`make drop-b`, `drop-baseline-b`,
`drop-planner-b` and `drop-plan-b`).

The core count is `NUM_CORES`, split evenly between the masters of a
side-by-side step.
