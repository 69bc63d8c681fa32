# Shared platform settings

This folder holds what the block flow and the die-top flow both read: the bond
pad master and the platform settings common to every partition.

## Bond pad

`d2d_bump.lef` defines `d2d_bump`, a 1200 x 1200 nm square with its one pin
(`PAD`) on M9. Its origin is the lower-left corner, so the bump centre is the
placement location plus (600, 600). It is used for signal and supply sites
alike. The Pad layer of the platform is not used, because its 2 um spacing rule
would force a pitch near 4 um.

The pad side follows from the M9 spacing table of the ASAP7 technology LEF. A
wire wider than 1.0 um needs 1.0 um to a neighbour only where the two run in
parallel for more than 1.8 um, and 0.04 um otherwise. Two pads side by side run
in parallel for exactly the pad side s. Stacks A and B are at a 2560 nm pitch
and the CI stack at 1920 nm:

| pad side s | required spacing | gap at 1920 nm | gap at 2560 nm | legal |
|---|---|---|---|---|
| 1200 nm | 40 nm | 720 nm | 1360 nm | yes |
| s < 1800 nm | 40 nm | 1920 - s | 2560 - s | yes |
| s >= 1800 nm | 1000 nm | at most 120 nm | at most 760 nm | no |

Any side up to 1799 nm is legal at both pitches, and we keep 1200 nm. That
leaves a channel of 720 nm (CI) or 1360 nm (stacks A and B) between pads for die-top
M9 wiring. The two-cut rule on M9 applies only
above 1.805 um of width and does not bind.

A signal pin of a partition is an M7 pin inside the pad footprint. Bump centres
lie at p/2 + p i for pitch p, and a pitch is a whole number of M7 pitches (30
at 1920 nm, 40 at 2560 nm), so the nearest M7 track keeps one offset in every
column. It lies 16 nm east of the bump centre at both pitches (x = 976 + 1920i
and x = 1296 + 2560i).
