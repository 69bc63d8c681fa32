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
utilization, rounded up to a whole number of supply periods (10240 nm at the
2560 nm pitch). Lanes and banks share one square tile sized for the larger of
the two, and the `lsu` takes the same height and the width its area needs. The
tile must also hold the busiest region's bits with 20% spare, and the
specification's "Pitch" section derives both the pitch and the tile. The
areas are those of the synthesis that set the clock (slow corner libraries,
1250 ps, the lane mapped by ABC's delay script), from the RTL before the
poison flag and the edge-cleared SRAM inputs. The clock was set on an earlier
RTL still (lane 3278.7 um2), which gave the same tiles, and the current RTL
fills the tiles as the floorplans under "Freeze" show.

| master | cells | area (um2) | SRAMs (um2) | arithmetic | tile (nm) |
|---|---|---|---|---|---|
| `lane` | 23195 | 3249.4 | 688.0 | max(3249.4, 2991.1) / 0.65 = 4999 um2, side 70.7 um | 71680 x 71680 |
| `bank` | 12424 | 2991.1 | 1375.9 | as the lane | 71680 x 71680 |
| `lsu` | 17192 | 3596.6 | 1375.9 | 3596.6 / 0.65 / 71.68 = 77.2 um | 81920 x 71680 |

71680 nm is 7 x 10240 nm (28 pitches), the smallest tile on the 1280 nm step
of the pitch rule that holds the lane at 65%. On that RTL the lane fills 63.5%
of it with the macros at their LEF footprint, which leaves room for about 3%
more cells below 65% and about 7% below 67%. The busiest region keeps 444
clear sites for the 309 it needs, so a few more bits also fit. Every tile has
the same height, so both dies are plain rectangles. With every origin on a
multiple of 10240 nm (four bump pitches, one supply period and 160 M7
tracks), the bump lattice and the supply pattern land at the same phase in
every instance, mirrored or not, and the M7 tracks stay at x = 16 + 64k nm in
every master frame.

| die | size (nm) | placed in the assembly |
|---|---|---|
| compute | 368640 x 71680 | R0 at (0, 0) |
| memory | 286720 x 71680 | MZ_MY at (81920, 0) |

## SRAM slots

Each master's SRAMs (fakeram7_256x32, 8.36 x 42 um) stand in columns at the
ends of the tile, 14.85 um from the bottom edge, with their pins facing the
core or a 4 um channel. The bank slots at x = 2.484 and 60.858 um lie over the
lane slots at x = 60.858 and 2.484 um under the bond map (u, v) to (W - u, v),
22 nm apart because both keep to the site grid, so two of the bank's four
columns are stacked on the lane's. The `lsu` has the bank's west columns and
the mirror image of them at its own east end (x = 58.698 and 71.064 um),
because it is 10.24 um wider. The slots are in `lane.macros`, `bank.macros`
and `lsu.macros`, every x on the 54 nm site grid and every y on the 270 nm row
grid. The placer puts the macros 30 nm higher, on the nearest row, which
changes no count below.

The slots were chosen for the most clear sites in the lane region, counting a
site as lost when its 1200 nm pad square overlaps a lane SRAM or a bank SRAM
brought over by the bond map. The 28 x 28 sites hold 588 signal sites. With the
west column's x anywhere from 2.376 to 2.538 um (or from 4.914 to 5.076 um),
and the east columns at the mirror image, the columns lose 144 sites, the
fewest of any position at the tile ends. In y the loss is 144 for the slot's
bottom edge in windows 320 nm wide that repeat at the pitch (14.68 to 15.00 um
is one), and 153 elsewhere. The 2880 nm slots (x = 2.538 um, y = 23.76 um)
would lose 153. We took x = 2.484 um, in the middle of the first x window,
and y = 14.85 um, which centres the columns on the tile. This leaves 444
clear sites.

## Orientations

Lanes alternate R0 and MX starting with R0 at lane 0, so each shared edge pairs
the east side of one master with the west side of the next. The memory die is
placed MZ_MY at (81920, 0), so its frame point (x, y) lands at
(81920 + 286720 - x, y) in the assembly. Bank k therefore sits at x = (3 - k) x 71680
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

The pitch is 2560 nm and the lattice origin is (1280, 1280) in the compute
frame, so bump centres sit at half-pitch offsets from every tile corner. Supply sites repeat every 4 x 4 sites
in the assembly frame, with VDD at offsets (0, 0) and (0, 3) and VSS at (2, 1)
and (2, 2). Rows 0 and 3 swap under MX, and so do rows 1 and 2, so the pattern
holds in mirrored lanes and banks alike.

The die flip changes the columns. Assembly column i lands on memory column
143 - i (the memory frame's origin lands at x = 368640, 144 pitches east of
the compute frame's), so VDD moves to columns 3 mod 4 and VSS to 1 mod 4 in
the bank frame. The supply straps of
each master are placed under these columns.

| master | VDD strap columns | VSS strap columns | first VDD centre | first VSS centre |
|---|---|---|---|---|
| `lsu`, `lane` | 0 mod 4 | 2 mod 4 | 1280 | 6400 |
| `bank` | 3 mod 4 | 1 mod 4 | 8960 | 3840 |

Centres are bump centres in the master frame and repeat every 10240 nm. The
strap itself lies 304 nm west of the bump centre (see the block flow notes),
because a signal site in a supply column takes the M7 track 16 nm east of the
bump centre.

## Freeze

The baseline runs on this arrangement, so its inputs are frozen: the RTL in
`tests/cases/stack/rtl` as of commit eddcff1 (with the poison flag and the edge-cleared SRAM inputs), the placements, bump plan,
`flow.mk` and SRAM slots in this folder, and the block flow in `flow/block`
and `flow/common`. A change to any of them invalidates the baseline figures
and needs the baseline run again. Stack A is frozen at 2560 nm with 71680 nm
tiles, where the lane takes about the 65% utilization of the request, so
every hardened figure of the 2880 nm freeze (80640 nm tiles) is out of date.
The tree insertion in `clock_trees.json` and `clock_trees.baseline.json` was
measured on the 80640 nm blocks and has not been measured again, and only its
tile sizes were set to the new tiles. The floorplans built from these files
(slow corner, 1250 ps, ideal clocks, no wires) read:

| master | tile (nm) | utilization of the core | slack at floorplan (ps) |
|---|---|---|---|
| `lsu` | 81920 x 71680 | 64% | +292.5 |
| `lane` | 71680 x 71680 | 66% | +391.2 |
| `bank` | 71680 x 71680 | 61% | +472.6 |

The core is the tile less the 0.54 um margin on every side, and the figure is
the one the floorplan step reports with the macros and tap cells. The bank
stays below 65%, because it shares the lane's tile and holds fewer cells. The
slack is that of the 2880 nm floorplans, because the floorplan timing has no
wires.
