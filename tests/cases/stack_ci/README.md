# CI stack

The CI stack is the reduced arrangement that CI takes from planning to routed
blocks. It has two narrow lanes (lane 1 mirrored), two banks and one load-store
unit, built from the small RTL configuration, with one fakeram7_64x21 in each
lane and bank and three in the load-store unit. The rules of stack A apply
unchanged: tile sides and origins are whole supply periods (7680 nm at the CI
stack's 1920 nm pitch), lanes alternate R0 and MX from lane 0, and bank k
takes the orientation of lane k.

Tiles follow the rule of stack A (synthesized area at 65% utilization,
rounded up to a multiple of 7680 nm), with one more bound: the busiest bond
region must hold its bits with 20% spare in sites clear on both dies. In the
small configuration lane k carries its lane link (42 bits) and the LSU link to
bank k (32 bits), plus the two unregistered signals, so it needs
76 x 1.2 = 92 clear sites. The areas are those of the block flow's synthesis
of the RTL before the poison flag and the edge-cleared SRAM inputs.

| master | cells | area (um2) | area / 0.65 | by area | tile (nm) |
|---|---|---|---|---|---|
| `lsu` | 2532 | 512.1 | 788 um2 | 25.6 um wide at 30.72 um | 30720 x 30720 |
| `lane` | 2254 | 320.4 | 493 um2 | 23040 | 30720 x 30720 |
| `bank` | 1808 | 301.3 | 464 um2 | 23040 | 30720 x 30720 |

A 23040 nm tile has 12 x 12 sites, 108 of them signal sites, and the stacked
fakeram7_64x21 columns (5.51 x 11.2 um) cover 17 of those, which leaves 91
clear sites for the 92 needed. The next size up, 30720 nm (16 x 16 sites),
leaves about 175, so lanes and banks take 30720 nm, and the `lsu` takes the
same square.

| master | SRAM slots (x, y, orientation in um) |
|---|---|
| `lane` | (1.62, 9.72, MY) |
| `bank` | (23.598, 9.72, R0), over the lane slot |
| `lsu` | (1.62, 1.08, MY), (1.62, 16.2, MY), (23.598, 9.72, R0) |

The memory die (61440 x 30720) is placed MZ_MY at (30720, 0). Bank 1 sits at
x = 0 and bank 0 at x = 30720 in the memory frame. The memory die spans 48
pitches of the assembly from x = 0, so the supply columns of the bank frame are
those of stack A (VDD 3 mod 4, VSS 1 mod 4).
