# Stack A

Stack A is the first-release arrangement with four lanes. The compute die is one
east-west row of abutted tiles with `u_lsu` at the west end and `u_lane0` to
`u_lane3` east of it. The memory die covers exactly the lane row and holds
`u_bank0` to `u_bank3`, and bank k lies over lane k.

| file | content |
|---|---|
| `compute.placement.json` | compute die placement (R0, bonding face up) |
| `memory.placement.json` | memory die placement in its own frame |
| `bumpplan.json` | pitch, lattice, supply pattern and die placement in the assembly |
| `flow.mk` | block flow settings of each master |
| `*.macros` | SRAM slots of each master |

## Tile sizes

A tile takes the synthesized area of its master (cells plus SRAMs) at 65%
utilization, rounded up to a whole number of supply periods (11520 nm at the
2880 nm pitch). Lanes and banks share one square tile sized for the larger of
the two, and the `lsu` takes the same height and the width its area needs. The
tile must also hold the busiest region's bits with 20% spare, and the
specification's "Pitch" section derives both the pitch and the tile. The areas are those of the synthesis that
set the clock (slow corner libraries, 1250 ps, the lane mapped by ABC's delay
script), from the RTL of the freeze below. The clock was set on an earlier
RTL (lane 3278.7 um2), which gave the same tiles.

| master | cells | area (um2) | SRAMs (um2) | arithmetic | tile (nm) |
|---|---|---|---|---|---|
| `lane` | 23195 | 3249.4 | 688.0 | max(3249.4, 2991.1) / 0.65 = 4999 um2, side 70.7 um | 80640 x 80640 |
| `bank` | 12424 | 2991.1 | 1375.9 | as the lane | 80640 x 80640 |
| `lsu` | 17192 | 3596.6 | 1375.9 | 3596.6 / 0.65 / 80.64 = 68.6 um | 80640 x 80640 |

80640 nm is 7 x 11520 nm (28 pitches). A 69120 nm tile would hold the area
but leaves only 252 clear sites for the 309 the busiest region needs. Every
tile has the same height, so both dies are plain rectangles. With every origin
on a multiple of 11520 nm (four bump pitches, one supply period and 180 M7
tracks), the bump lattice and the supply pattern land at the same phase in
every instance, mirrored or not, and the M7 tracks stay at x = 16 + 64k nm in
every master frame.

| die | size (nm) | placed in the assembly |
|---|---|---|
| compute | 403200 x 80640 | R0 at (0, 0) |
| memory | 322560 x 80640 | MZ_MY at (80640, 0) |

## SRAM slots

Each master's SRAMs (fakeram7_256x32, 8.36 x 42 um) stand in columns at the
ends of the tile, 23.76 um from the bottom edge, with their pins facing the
core or a 4 um channel. The bank slots at x = 2.538 and 69.714 um lie over the
lane slots at x = 69.714 and 2.538 um under the bond map (u, v) to (W - u, v),
so two of the bank's four columns are stacked on the lane's. The `lsu` takes
the bank's slots. The slots are in `lane.macros`, `bank.macros` and
`lsu.macros`, every x on the 54 nm site grid and every y on the 270 nm row
grid.

The slots were chosen for the most clear sites in the lane region, counting a
site as lost when its 1200 nm pad square overlaps a lane SRAM or a bank SRAM
brought over by the bond map. The 28 x 28 sites hold 588 signal sites. With the
west column's x anywhere from 2.052 to 3.078 um, and the east columns at the
mirror image, the columns lose 134 sites, the fewest of any position at the
tile ends.
From 1.62 um, as at the 1920 nm freeze, they would lose 157. In y the loss is
134 for the slot's bottom edge from 10.69 to 13.56 um and from 22.21 to
25.08 um, and 136 elsewhere. We took x = 2.538 um and y = 23.76 um, near the
middle of both windows, the y window nearer the tile centre. This leaves 454
clear sites. The east column still lies in stack B's LSU link strip (see the
specification's "Stack B offset").

## Orientations

Lanes alternate R0 and MX starting with R0 at lane 0, so each shared edge pairs
the east side of one master with the west side of the next. The memory die is
placed MZ_MY at (80640, 0), so its frame point (x, y) lands at
(80640 + 322560 - x, y) in the assembly. Bank k therefore sits at x = (3 - k) x 80640
in the memory frame, and banks 3 and 0 are at the west and east ends of the
memory die as its designer sees it.

Bank k takes the same orientation as lane k. For lane origin ox, a lane point
(u, v) and a bank point (p, q) meet when

| lane | bank | assembly point | map |
|---|---|---|---|
| R0 | R0 | (ox + u, v) = (ox + W - p, q) | p = W - u, q = v |
| MX | MX | (ox + u, H - v) = (ox + W - p, H - q) | p = W - u, q = v |

so every lane-bank pair shares one master-to-master map. Pairing an R0 lane with
an MX bank would give q = H - v instead, and the planner would have to refuse it.

## Bump lattice and supply sites

The pitch is 2880 nm and the lattice origin is (1440, 1440) in the compute
frame, so bump centres sit at half-pitch offsets from every tile corner. Supply sites repeat every 4 x 4 sites
in the assembly frame, with VDD at offsets (0, 0) and (0, 3) and VSS at (2, 1)
and (2, 2). Rows 0 and 3 swap under MX, and so do rows 1 and 2, so the pattern
holds in mirrored lanes and banks alike.

The die flip changes the columns. Assembly column i lands on memory column
139 - i (the memory die spans 140 pitches from x = 0 to 403200), so VDD moves
to columns 3 mod 4 and VSS to 1 mod 4 in the bank frame. The supply straps of
each master are placed under these columns.

| master | VDD strap columns | VSS strap columns | first VDD centre | first VSS centre |
|---|---|---|---|---|
| `lsu`, `lane` | 0 mod 4 | 2 mod 4 | 1440 | 7200 |
| `bank` | 3 mod 4 | 1 mod 4 | 10080 | 4320 |

Centres are bump centres in the master frame and repeat every 11520 nm. The
strap itself lies 336 nm west of the bump centre (see the block flow notes),
because a signal site in a supply column takes the M7 track 16 nm west of the
bump centre.

## Freeze

The baseline runs on this arrangement, so its inputs are frozen: the RTL in
`tests/cases/stack/rtl` as of commit 3545d4b, the placements, bump plan,
`flow.mk` and SRAM slots in this folder, and the block flow in `flow/block`
and `flow/common`. A change to any of them invalidates the baseline figures
and needs the baseline run again. Stack A was first frozen at a 1920 nm pitch
with 76800 nm tiles and has been frozen again at 2880 nm, the pitch the
specification's rule gives, so every hardened figure of the earlier freeze is
out of date. The tree insertion in `clock_trees.json` was measured on the
76800 nm blocks and has not been measured again. The floorplans built from
these files (slow corner, 1250 ps, ideal clocks, no wires) read:

| master | utilization, 1920 nm freeze | utilization | slack at floorplan (ps) |
|---|---|---|---|
| `lsu` | 64% | 58% | +292.5 |
| `lane` | 58% | 52% | +391.2 |
| `bank` | 53% | 48% | +472.6 |

The slack did not move, because the floorplan timing has no wires.
