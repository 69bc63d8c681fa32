# Hold buffers beyond the need, and a pass-through port driven from afar

Sign-off of the fd36ac7 stack B planner blocks failed the `lsu` on output
setup (`cmd_flit[41]`, -0.4 ps) and, after the drop, on `cmd_flit[48]`
(-7.2 ps) and on the input `rsp_flit[4]` (-4.4 ps). Each of these paths
carries six hold buffers, yet sign-off's own fast corner gives them far more
hold slack than the budget asks for:

| path (fd36ac7 sign-off) | setup, SS | hold, FF | hold buffers |
|---|---|---|---|
| `cmd_flit[41]`, stack B | -0.4 ps | +98.3 ps | 6 BUFx2 |
| `cmd_flit[48]`, stack B after the drop | -7.2 ps | +93.2 ps | 6 BUFx2 |
| `rsp_flit[4]` to `rsp_flit_q[4]`, after the drop | -4.4 ps | +104.5 ps | not counted |

We read the routed stack B `lsu` in OpenROAD with one corner loaded and with
both, the SPEF read for each: hold on `cmd_flit[41]` was +98.5 ps either way,
so the timer agrees with sign-off and the surplus is real. On the database
after the tree (`4_cts.odb`, placement parasitics) it was +104.9 ps. We took
the six buffers out there with `remove_buffers` (hold -17.6 ps, setup
+259.0 ps) and ran `repair_timing -hold` again with the flow's margins and
don't-use list: it put in four BUFx2 and left hold at +24.9 ps and setup at
+153.3 ps. So the buffers came from the flow's repair itself, 812 endpoints
at a time, and not from a need. The same database read fresh had a worst
setup of -212.2 ps at the tree, which the repair after global routing then
had to undo (163 setup endpoints, 257 buffers removed there).

We did not find why repair over-buffers in the flow and not in a fresh
session. The block flow now takes the surplus out after repair
(`d2d_hold_trim`, `flow/block/README.md`). On the same `4_cts.odb`:

```
hold trim: hold5946 out, hold 86.3 -> 50.9 ps, setup -92.3 -> -7.8 ps
hold trim: hold7850 out, hold 50.9 -> 27.5 ps, setup -7.8 -> 48.3 ps
hold trim: 1783 hold buffers under 100 ps of setup, 611 taken out, 226 put back
trim took 11 s
```

| `lsu` at the tree, fd36ac7 stack B | before the trim | after |
|---|---|---|
| worst setup, slow | -212.2 ps | +8.5 ps |
| worst hold, fast | +13.9 ps | +13.9 ps |
| setup TNS | | 0 |
| worse of `cmd_flit[41]` and `cmd_flit[48]`, hold / setup | +67.9 / -32.4 ps | +27.4 / +146.6 ps |

The hold of 13.9 ps is an endpoint that repair left under the margin before
the trim, and it is unchanged.

## The lane_ft slew pin

After the drop, the stack B `lane_ft` failed sign-off's slew check on one pin,
the pass-through output `ft_bank_rsp_flit_w3[27]` at 124.2 ps (120 allowed).
The pin sits on the tile's west edge (x = 0.1 um), and its only cell,
`place1628` (BUFx3), stands at x = 78.8 um beside the pass-through's input
buffer `u_ft_295`. Timing-driven global placement had put that buffer there,
so the net had no feedthrough buffer by its pin and the step that adds one
passed it over. `repair_design` found 102 slew violations on that block's
global-route database, all on such port nets, and resized or buffered none
of them. The flow now puts a BUFx2 at the pin of every port whose only cell
is a buffer more than 20 um away, after global placement, so that the long
wire lies between two cells. On the same block's placement it found 150 such
ports.

Both changes went into the block flow at 032d395, and the stack B planner
runs, stack B after the drop and stack A after the drop were started again
from it. Their figures are in the run records of those runs.
