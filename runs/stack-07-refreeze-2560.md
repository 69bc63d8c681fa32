# Stacks A and B frozen again at 2560 nm

The request asks for a utilization of about 65%, but the 2880 nm freeze put
the lane at 50.2% of its 80640 nm tile (52% of its core at floorplan) and the
bank at 48%. The specification's pitch rule took the largest pitch first and
then the tile that pitch allowed. It now takes the smallest tile that holds
the lane at 65% on the 1280 nm step (71680 nm) and then the largest pitch that
fits the busiest region in that tile (2560 nm), because the request's figure
is the external one. We froze stacks A and B again at 2560 nm with 71680 nm
lane and bank tiles. The CI stack stays at 1920 nm.

## What changed

Stack A's files were committed first (e6baaa5), then stack B's (8e15dd7) and
the specification (288a9c3). The bump plans, placements, `flow.mk` tile sizes and tree files'
tile sizes of both stacks follow the new tile. The `lsu` takes the lanes'
height and the width its area needs, 81920 nm in stack A and 92160 nm in
stack B, which serves five banks. The stack A compute die now spans 144
columns, so the flip still puts the bank's VDD columns at 3 mod 4 and its VSS
columns at 1 mod 4.

The SRAM slots were set again by the old rules. Stack A's columns stand at the
tile ends with their pins facing the core or a 4 um channel, and the bank's
are stacked over the lane's. The fewest sites lost (144 of 588) come with the
west column from 2.376 to 2.538 um and the slot's bottom edge in 320 nm
windows that repeat at the pitch. We took x = 2.484 um and y = 14.85 um,
which centres the columns on the tile. The 2880 nm slots would lose 153.
Stack B keeps its columns in the 51.2 um lane link strip, and its bank
channels came out 4.0, 4.8 and 4.0 um wide, so every bank and `lsu` column
is now MY with its pins to the east, where at 2880 nm two columns faced each
other across 11 um.

At 2560 nm the M7 track nearest a bump centre lies 16 nm east of it, as at
1920 nm, so `pdn.tcl`, which places each strap 320 nm west of that track,
needed no change, and the straps sit 304 nm west of the centre. The
baseline's `lane_ft` slot columns went from 1920 to 1280 nm in stack A,
because 1920 nm columns give 1036 slots on a 71680 nm tile for 1000 ports.
The die top's package slots give nine a row at 2560 nm, 252 on the west edge.
`spec_figures.py` now derives the smallest tile and the pitch in it, and
checks stack B's floorplans and tree files against B's own `lsu` width,
which it had taken from stack A. The stack B generator of the planner tests
takes the `lsu` width from the placement for the same reason.

| item | 2880 nm | 2560 nm |
|---|---|---|
| lattice origin (nm) | (1440, 1440) | (1280, 1280) |
| lane and bank tile (nm) | 80640, 28 x 28 sites | 71680, 28 x 28 sites |
| `lsu` tile, A and B (nm) | 80640 x 80640, both | 81920 x 71680, 92160 x 71680 |
| stack A compute die, memory die (nm) | 403200 x 80640, 322560 x 80640 | 368640 x 71680, 286720 x 71680 |
| stack A memory die location (nm) | (80640, 0) | (81920, 0) |
| stack B compute die, memory die (nm) | 483840 x 80640, 403200 x 80640 | 450560 x 71680, 358400 x 71680 |
| stack B offset, memory die location (nm) | 23040, (57600, 0) | 20480, (71680, 0) |
| supply period, strap centre west of the bump centre (nm) | 11520, 336 | 10240, 304 |
| poor-site margin, mating tolerance (nm) | 5760, 1440 | 5120, 1280 |
| stack A SRAM slots, west x, east x, y (um) | 2.538, 69.714, 23.76 | 2.484, 60.858, 14.85 |
| stack B SRAM slots, lane x, y (um) | 2.538 and 46.71, 23.76 | 2.484 and 40.338, 14.85 |
| stack A region signal sites, over SRAM, clear | 588, 134, 454 | 588, 144, 444 |
| stack B lane link strip, LSU link strip clear | 286, 168 | 276, 168 |
| edge positions on a lane side (304 used) | 378 | 332 |
| die-top M9 strap width (nm) | 1600 | 1280 |
| west-edge package pin slots, compute die | 308 | 252 |
| baseline `lane_ft` slot columns, slots a tile, stack A | 1920 nm, 1176 | 1280 nm, 1540 |
| compute die grid estimate, stand-in die (VDD, VSS, mV) | 17.0, 19.7 | 14.2, 16.6 |

## Utilization

The floorplan step reports each master's cells and macros over its core
(the tile less 0.54 um on every side):

| master | 2880 nm | 2560 nm | slack at floorplan (ps) |
|---|---|---|---|
| stack A `lsu` | 58% | 64% | +292.5 |
| `lane` (both stacks) | 52% | 66% | +391.2 |
| `bank` (both stacks) | 48% | 61% | +472.6 |
| stack B `lsu` | 67% | 66% | +103.1 |

The slack is the same as at 2880 nm, because the floorplan timing has no
wires. The bank does not reach 65%, because it shares the lane's tile and
has fewer cells (58.8% of the tile against the lane's 63.5%). A bank tile of
its own would break the stacking of bank k over lane k.

The tile leaves some room for RTL that grows. The lane's cells can grow by
about 3% before the lane passes 65% of its tile (66% of its core today), and
a busiest region one bit wider needs 309 of the 444 clear sites.

## Runs

Everything ran on at most four cores, on the stack A files of e6baaa5 and the
stack B files of 8e15dd7, in the build folder of the `refreeze` worktree.

`make block-floorplan-all STACK=stack_a` and `STACK=stack_b` built every
master to its floorplan, and `make block-check` passed on each (tile, SRAMs
in their slots and fixed, a strap pin in every column of each net, no other
M7 supply pin, nothing at or above V7):

```
stack A lsu: check_block: 11 passed, 0 failed
stack A lane: check_block: 9 passed, 0 failed
stack A bank: check_block: 11 passed, 0 failed
stack B lsu: check_block: 11 passed, 0 failed
stack B lane: check_block: 9 passed, 0 failed
stack B bank: check_block: 11 passed, 0 failed
```

The placer puts every macro 30 nm above its slot, on the nearest row, which
the check allows and which changes no site count.

`make planner-a STACK_PLAN_ONLY=1 NUM_CORES=4` stops after the applied pins,
so `d2dcheck` and `check_3dblox.tcl` were run on its written assembly by
hand, as the chain runs them:

```
PASS floorplan-masters (142 s)
PASS die-netlists (6 s)
PASS die-floorplans (108 s)
PASS plan (1 s)
PASS apply-changes (4 s)
d2d: 1738 matched of 1738 top and 1738 bottom bumps, {}  (tolerance 1.28 um, derived from bump pitch)
read_3dbx: {'compared': 3476, 'differing': 0}
check_3dblox: 2 dies, 0 markers
```

The plan refused nothing. It gives one region of 588 signal sites, 144 of
them over SRAM, with 238 used, and 304 reasons, all `capacity` on the LSU
links that pass the lanes. No bit sits on a poor site. The lane wrapper's
west side holds 304 of 332 edge positions and its east side 228.

`make planner-b STACK_PLAN_ONLY=1 NUM_CORES=4`:

```
PASS floorplan-masters (160 s)
PASS die-netlists (6 s)
PASS die-floorplans (125 s)
PASS plan (14 s)
PASS apply-changes (6 s)
d2d: 2172 matched of 2172 top and 2172 bottom bumps, {}  (tolerance 1.28 um)
read_3dbx: {'compared': 4344, 'differing': 0}
check_3dblox: 2 dies, 0 markers
```

Stack B's plan has the lane link region (420 signal sites, 144 over SRAM,
162 used) and the LSU link region (168 sites, none over SRAM, 76 used),
and 306 reasons: 304 `capacity` and two `shared_plan` (`d2d_lsu0_rsp_flit`
bits 12 and 27, where a site 7 to 8 um cheaper for one pair suits the five
pairs less well). No bit sits on a poor site.

Each master's pin file from the chains was placed on its floorplan by the
block flow's own pin step (`make block-harden ... BLOCK_TARGET=` the
`3_1_place_gp_skip_io.odb` of the run, the lane wrapper from the lane's
netlist and the written wrapper, as the chain hardens it) and judged by
`check_block.tcl`. Every signal pin is one M7 shape on a track, in its pad or
at the edge, at least 72 nm from a strap and where the pin file puts it:

```
stack A lsu:     note: 497 signal ports, 304 at the tile edge ... check_block: 13 passed, 0 failed
stack A bank:    note: 240 signal ports, 0 at the tile edge ...   check_block: 13 passed, 0 failed
stack A lane_ft: note: 1000 signal ports, 760 at the tile edge ... check_block: 11 passed, 0 failed
stack B lsu:     note: 573 signal ports, 304 at the tile edge ... check_block: 13 passed, 0 failed
stack B bank:    note: 240 signal ports, 0 at the tile edge ...   check_block: 13 passed, 0 failed
stack B lane_ft: note: 1076 signal ports, 798 at the tile edge ... check_block: 11 passed, 0 failed
```

The die-top floorplan step (`flow/die/floorplan.tcl`) ran on abstracts of
those blocks with the chains' die netlists and bump maps:

```
stack A compute: die top: 193 package pins on the west edge
stack A compute: die top: 15 M8 stripes, 9360 V7 cuts onto straps, 784 pad drops onto straps
stack A compute: die top: 72 M9 straps 1280 nm wide, 0 free tracks beside each, 10080 V8 cuts onto stripes
stack A memory:  die top: 15 M8 stripes, 7280 V7 cuts onto straps, 784 pad drops onto straps
stack B compute: die top: 193 package pins on the west edge
stack B compute: die top: 15 M8 stripes, 11440 V7 cuts onto straps, 980 pad drops onto straps
stack B compute: die top: 88 M9 straps 1280 nm wide, 0 free tracks beside each, 12320 V8 cuts onto stripes
stack B memory:  die top: 15 M8 stripes, 9100 V7 cuts onto straps, 980 pad drops onto straps
every die:       die top: 16 M9 tracks a column gap, 32 of them free for signals a supply period
```

Every supply pad drops onto a partition strap of its net at the new offset.

`make baseline-plan STACK=stack_a` wrote 954 signals and 784 supply bumps a
die and `STACK=stack_b` 1192 and 980. `d2dcheck` matched 1738 of 1738 and
2172 of 2172 bumps on their assemblies, with 3476 and 4344 positions equal
in `read_3dbx`, and `check_3dblox` gave 0 markers on both.

`make block-grid-pins STACK=stack_a` now places the stack A `lsu` (497 ports
on 528 free sites of its 81920 nm tile), which it could not do at 2880 nm,
so that entry left the known issues.

`make ir-standin STANDIN_PITCH=2560 STANDIN_TILE=71680` on the stack A files
of e6baaa5 gave the compute die grid 14.2 mV on VDD and 16.6 mV on VSS at
the design figure, still above its 10 mV share.

The test targets on the tree of 288a9c3:

| target | result |
|---|---|
| `spec-check` | 314 passed, 0 failed |
| `plan-test` | 281 passed, 2 expected failures |
| `tcl-test` | 26 passed, 0 failed |
| `die-test` | 22 passed, 0 failed |
| `ir-test` | 44 passed, 0 failed |
| `flow-block-test` | 131 passed, 0 failed |
| `clock-test` | 72 passed |
| `d2dcheck-test` | 31 passed, 0 failed |
| `d2dplan-test` | 47 of 47 |

`ir-test` now also builds the stand-in die at 2560 nm. `plan-test` runs the
stack B refusals on the new geometry, where the memory die one supply period
north gives the residue (0, 20480) nm and 1000 nm east the residue
(1560, 0) nm.

## Failures and fixes

`spec_figures.py` used stack A's `lsu` width for stack B's floorplans, its
tree files and its far LSU link, which went unnoticed while both were
80640 nm. With B's `lsu` at 92160 nm, `make spec-check` failed on B's
compute die size and the check now takes B's own width. The stack B
generator of the planner tests gave the `lsu` a square tile as well, which
would have left a gap between it and lane 0.

A first check of the lane wrapper's pins on a wrapper synthesized from its
RTL stopped in the pin step (`PPL-0061`, `ft_bank_cmd_credit_b[0]` not
found), because synthesis names a one-bit bus port without its index. The
chain hardens the wrapper from the lane's netlist followed by the written
wrapper, and the check was run again that way.

## Not run

No master was hardened and no die top was routed, so the baselines and their
seeds, the planner's routed runs, the drop runs, bump over pin on routed
blocks, block and die sign-off, die equivalence, flat STA, the drop analysis
of real blocks and the tree insertion are all still those of the 2880 nm
freeze. The tree files keep the insertion measured on 80640 nm blocks with
only their tile sizes changed, so the clock arrivals and skew allowances in
the specification are estimates on old trees. At 71680 nm the lane is at 66%
of its core, so the hardening runs may need more of the repair and router
passes than they did at 52%. The die top's open column gaps give 32 M9 tracks
a supply period, three short of the most the 1920 nm baseline die top used.
`flow/common/check_stack.py` checks stack A and the CI stack only, because it
wants bank k exactly over lane k, and it was not run on stack B.
