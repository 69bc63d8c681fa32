# Stack B

Stack B is the second-release arrangement with five lanes. The compute die is
one east-west row with `u_lsu` at the west end and `u_lane0` to `u_lane4`
east of it, alternating R0 and MX from lane 0. The memory die holds `u_bank0`
to `u_bank4` and is offset west by 20480 nm (eight pitches, two supply
periods) from the `lsu`'s east edge, so bank k straddles lanes k - 1 and k
and bank 0 straddles the `lsu` and lane 0. The east 20.48 um of lane 4 has
no bank above it.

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
| compute | 450560 x 71680 | R0 at (0, 0) |
| memory | 358400 x 71680 | MZ_MY at (71680, 0) |

The lane and bank tiles, pitch, lattice and supply pattern are those of
stack A. The `lsu` is 92160 nm wide (see "Tile sizes"). Bank k takes lane
k's orientation, so every lane-bank pair shares one map from the lane frame
to the bank frame, p = W - d - u and q = v with W = 71680 and d = 20480.

## Bond strips

The lane link of bank k bonds over lane k in the strip u = 0 to 51.2 um of
the lane frame (20 columns), and the LSU link of bank k over the east
20.48 um of lane k - 1 (8 columns), or of the `lsu` for bank 0. In the bank
frame the lane link strip is p = 0 to 51.2 um and the LSU link strip
p = 51.2 to 71.68 um.

| strip | columns | signal sites | lost to SRAMs | clear | bits with check bits | needed with 20% spare |
|---|---|---|---|---|---|---|
| lane link | 0 to 19 | 420 | 144 | 276 | 181 | 218 |
| LSU link | 20 to 27 | 168 | 0 | 168 | 76 | 92 |

## SRAM slots

Every SRAM column stands in the lane link strip and ends west of 48.7 um in
its own frame, while the pads of the LSU link strip start at 51.88 um, so no
pad square of that strip overlaps a macro on either die. The lane's two
columns at x = 2.484 and 40.338 um lie under the bank's columns at 40.338
and 2.484 um (the map gives 40.356 and 2.502, off by 18 nm, because the lane
and bank slots keep to the 54 nm site grid), and the bank's other two
columns at 14.85 and 27.972 um stand beside them. The channels between the
bank's columns are 4.0, 4.8 and 4.0 um wide, so every bank column is MY with
its pins to the east, facing a channel or, for the east column, the core. The
`lsu` takes the bank's slots, which keeps its east 20.48 um
clear for bank 0's LSU link. Every slot is 14.85 um from the bottom edge as
in stack A. Counted as in stack A, with a site lost when its 1200 nm pad
square overlaps a lane SRAM or a bank SRAM brought over by the map, the lane
link strip loses 144 sites, the same as stack A's region, and the west
column's x from 2.322 to 2.538 um keeps that count.

Stack A keeps its own slots, so its lane, bank and `lsu` are unchanged by
stack B.

## Tile sizes

B's `lsu` serves five banks. Its width was set from the block flow's
synthesis (slow corner libraries, 1250 ps, area script) of the RTL before the
poison flag and the edge-cleared SRAM inputs, which gave it 21,324 cells and
4132.0 um2 with the macros at their Liberty area, 4160.5 um2 at their LEF
footprint, and 4160.5 / 0.65 / 71.68 = 89.3 um, so it is 92160 nm wide (nine
supply periods, 63.0% of the tile on that RTL). On the current RTL it fills
66% of its core at floorplan (see "Freeze"). The lane and bank are the
masters of stack A.

## Size

The stock synthesis of each master on its own (the specification's cell
counts) gives 20,255 + 5 x 14,512 + 5 x 12,325 = 154,440 cells. The block
flow maps the lane for delay, and on the RTL before the two mends its
synthesis gave 21,324 (`lsu`), 23,195 (`lane`) and 12,424 (`bank`) cells,
199,419 for the stack as hardened, before placement and repair add buffers.

## Freeze

Stack B is frozen at a 2560 nm pitch with 71680 nm lane and bank tiles: the
RTL in `tests/cases/stack/rtl`, the placements, bump plan, `flow.mk`, SRAM
slots and tree files in this folder, and the block and die flows in `flow/`.
Every hardened figure of the 2880 nm freeze (80640 nm tiles) is out of date.
`clock_trees.json` holds the insertion measured on the planner's routed
blocks of the first stack B run at 2560 nm (run record "Stacks A and B on the
mended RTL at 2560 nm"). `clock_trees.baseline.json` holds the insertion
measured on B's baseline blocks of its first run (run record "First run of
stack B"), on 80640 nm tiles, with only its tile sizes set to the new tiles.
The floorplans built from these files (slow corner, 1250 ps, ideal clocks, no
wires) read:

| master | tile (nm) | utilization of the core | slack at floorplan (ps) |
|---|---|---|---|
| `lsu` | 92160 x 71680 | 66% | +103.1 |
| `lane` | 71680 x 71680 | 66% | +391.2 |
| `bank` | 71680 x 71680 | 61% | +472.6 |

The bank stays below 65%, because it shares the lane's tile and holds fewer
cells.
