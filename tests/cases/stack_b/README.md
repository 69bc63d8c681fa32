# Stack B

Stack B is the second-release arrangement with five lanes. The compute die is
one east-west row with `u_lsu` at the west end and `u_lane0` to `u_lane4`
east of it, alternating R0 and MX from lane 0. The memory die holds `u_bank0`
to `u_bank4` and is offset west by 23040 nm (eight pitches, two supply
periods), so bank k straddles lanes k - 1 and k and bank 0 straddles the
`lsu` and lane 0. The east 23.04 um of lane 4 has no bank above it.

| file | content |
|---|---|
| `compute.placement.json` | compute die placement (R0, bonding face up) |
| `memory.placement.json` | memory die placement in its own frame |
| `bumpplan.json` | pitch, lattice, supply pattern and die placement in the assembly |
| `flow.mk` | block flow settings of each master |
| `*.macros` | SRAM slots of each master |
| `clock_trees.json`, `clock_trees.baseline.json` | tree insertion of each flow's masters for the clock estimate |

| die | size (nm) | placed in the assembly |
|---|---|---|
| compute | 483840 x 80640 | R0 at (0, 0) |
| memory | 403200 x 80640 | MZ_MY at (57600, 0) |

The tiles, pitch, lattice and supply pattern are those of stack A. Bank k
takes lane k's orientation, so every lane-bank pair shares one map from the
lane frame to the bank frame, p = W - d - u and q = v with W = 80640 and
d = 23040.

## Bond strips

The lane link of bank k bonds over lane k in the strip u = 0 to 57.6 um of
the lane frame (20 columns), and the LSU link of bank k over the east
23.04 um of lane k - 1 (8 columns), or of the `lsu` for bank 0. In the bank
frame the lane link strip is p = 0 to 57.6 um and the LSU link strip
p = 57.6 to 80.64 um.

| strip | columns | signal sites | lost to SRAMs | clear | bits with check bits | needed with 20% spare |
|---|---|---|---|---|---|---|
| lane link | 0 to 19 | 420 | 134 | 286 | 181 | 218 |
| LSU link | 20 to 27 | 168 | 0 | 168 | 76 | 92 |

## SRAM slots

Every SRAM column stands in the lane link strip, west of 55.1 um in its own
frame, so no pad square of the LSU link strip overlaps a macro on either
die. The lane's two columns at x = 2.538 and 46.71 um lie under the bank's
columns at 46.71 and 2.538 um (the map gives 46.702 and 2.546, off by 8 nm,
because the lane and bank slots keep to the 54 nm site grid), and the
bank's other two columns at 14.904 and 34.344 um stand beside them. The
`lsu` takes the bank's slots, which keeps its east 23.04 um clear for bank
0's LSU link. Every slot is 23.76 um from the bottom edge as in stack A.
Counted as in stack A, with a site lost when its 1200 nm pad square
overlaps a lane SRAM or a bank SRAM brought over by the map, the lane link
strip loses 134 sites, the same as stack A's region.

Stack A keeps its own slots, so its lane, bank and `lsu` are unchanged by
stack B.

## Tile sizes

B's `lsu` serves five banks. The block flow's synthesis (slow corner
libraries, 1250 ps, area script) gives it 21,324 cells and 4132.0 um2 with
the macros at their Liberty area, 4160.5 um2 at their LEF footprint, and
4160.5 / 0.65 / 80.64 = 79.4 um, so it keeps the 80640 nm tile (64%
utilization). The lane and bank are the masters of stack A.

## Size

The stock synthesis of each master on its own (the specification's cell
counts) gives 20,255 + 5 x 14,512 + 5 x 12,325 = 154,440 cells. The block
flow maps the lane for delay, and its synthesis gives 21,324 (`lsu`),
23,195 (`lane`) and 12,424 (`bank`) cells, 199,419 for the stack as
hardened, before placement and repair add buffers.

## Freeze

Stack B is frozen at commit e79ecd4: the RTL in `tests/cases/stack/rtl`,
the placements, bump plan, `flow.mk`, SRAM slots and tree files in this
folder, and the block and die flows in `flow/`. Its tree files hold the
insertion measured on B's own routed blocks of the first run (run record
"First run of stack B"), which was planned with stack A's figures. The
floorplans built from these files (slow corner, 1250 ps, ideal clocks, no
wires) read:

| master | utilization of the core | slack at floorplan (ps) |
|---|---|---|
| `lsu` | 67% | +103.1 |
| `lane` | 52% | +391.2 |
| `bank` | 48% | +472.6 |

The `lsu` is 64% of its 80640 nm tile and 67% of its core, inside the
0.54 um margin.
