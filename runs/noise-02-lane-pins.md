# The planner lane's internal cost: pins or wrapper

All five planner runs of stack A lie below all five baseline runs on the
compute die's internal setup (225.4 to 229.0 against 236.6 to 257.2 ps),
and the budgets were ruled out earlier (run record "Rerun noise of the
compute die's internal setup"). What the planner's lane has and the
baseline's has not is its pins under the bumps and its own feedthrough
wrapper. We hardened the planner's stack A `lane_ft` twice at c1a625d from
one netlist (the lane's synthesized netlist and the planner's wrapper of
that commit, from `make planner-a STACK_PLAN_ONLY=1`), with no budget file,
on 2 cores each beside the stack B runs:

- its own pins (`PINS=.../pins/lane_ft.pins.tcl`);
- the baseline's stock pin placer (`PINS=flow/baseline/place_pins.tcl`, tie
  pins placed as in the baseline). The wrapper's 1000 pins do not fit the
  784 slots of 2880 nm columns, so its slot columns stand 1920 nm apart.

Internal setup is the worst register-to-register path of `clk_core` at the
slow corner, read from `6_final.odb` with the SPEF read for each corner.

| lane_ft, no budget | worst internal setup | its endpoint | `g_elem[0].product[31]` |
|---|---|---|---|
| planner's pins (c1a625d) | +196.0 ps | `g_elem[0].product[31]` | +196.0 ps |
| stock pins (c1a625d) | +226.3 ps | `g_elem[3].product[31]` | +247.0 ps |
| planner's pins (64c7e0d, earlier record) | +233.0 ps | `g_elem[0].product[31]` | +233.0 ps |
| baseline's own lane, stock pins (earlier record) | +264.6 ps | | |

With the netlist and the wrapper held, the stock pins gain 30.3 ps on the
worst path and 51.0 ps on element 0's product path. On that path the clock
skew is the same in both blocks and the data path is what differs:

| element 0, `u_rf.g_macro[0]` to `product[31]` | planner's pins | stock pins |
|---|---|---|
| SRAM clock arrival (launch) | 163.2 ps | 180.8 ps |
| product register clock arrival (capture) | 143.7 ps | 160.6 ps |
| data path from the SRAM clock | 997.5 ps | 945.7 ps |
| cell stages, buffers, cell-to-cell distance | 33, 9, 236.2 um | 34, 8, 224.9 um |

So the cost lies in the pins under the bumps, not in the wrapper. A likely
reason, not measured here, is that the lane's 1000 pins spread over the
whole tile take placement and routing room from the multiply stage, while
the stock placer keeps the pins by the cells they serve. Pins under the bumps
are what the request asks of the planner, so the planner cannot give them
up. A choice of bump sites that keeps a lane's pins off its multiply stage
could recover part of the cost; it was not built.

The planner's own lane with no budget gave +233.0 ps at 64c7e0d and
+196.0 ps here, 37 ps apart. Its pins come from the planner of each commit
and were not compared, so that gap is not explained. Each figure is one run,
against the 20.6 ps that the baseline's lane spreads over five runs; the
30 ps between the two blocks here is above that spread but not by much.
The wrapper was not varied on its own.

Placements (left: planner's pins, right: stock pins):
`img/stack_a_lane_pins_experiment.png`.

## The cells outside the lane's core (8a1f18a and 894126e flows)

With the 2.0 block flow the planner's lane still lies below the baseline's
in all ten runs (run record "Stack A's baseline with the 2.0 block flow, and
both flows' rerun noise"). We read the placed cells of four routed lanes
(`6_final.odb`, listed by `flow/sta/dump_cells.tcl` in OpenROAD, counted by
`flow/sta/lane_cells.py`: every instance that is not a tap, filler, decap,
tie or clock tree cell, grouped by its name's prefix) and counted those
outside the lane's core logic `u_core`, that is the
wrapper's feedthroughs, the port buffers and the repeaters that repair puts
on the port and pass-through nets:

| lane | cells outside `u_core` | within 10.5 um of the west or east edge | wire repeaters | port buffers at far pins | placement buffers | wrapper buffers kept | hold buffers | cells in `u_core` |
|---|---|---|---|---|---|---|---|---|
| planner, stack A (8a1f18a) | 2036 | 688 | 350 | 130 | 119 | 121 | 666 | 23,925 |
| baseline, stack A (894126e) | 1429 | 103 | 8 | 6 | 7 | 2 | 637 | 23,923 |
| planner, stack A after the drop (8a1f18a) | 2120 | 708 | 345 | 128 | 118 | 121 | 742 | 24,755 |
| baseline, stack A after the drop (8a1f18a) | 1524 | 157 | 29 | 10 | 14 | 6 | 684 | 24,793 |

The core logic is the same size in both flows. The planner's lane carries
about 600 more cells outside it, nearly all repeaters and buffers on its
pass-throughs, and 688 of its 2036 such cells sit within 10.5 um of the
west or east edge, all of them in the bands below and above the
register-file SRAMs (y 0 to 30 and 60 to 80 um; the SRAMs span y 23.8 to
about 57 um at both edges). The planner's pass-through pins are edge pins
facing the next lane (715 of the 760 edge pins of the 8a1f18a lane lie at
y 0 to 30 and 50 to 80 um, 41 between 30 and 50 um), so each pass-through
crosses the 80.64 um tile and repair buffers it. The baseline places its
pass-through ports by the stock pin placer next to each other and joins its
hops on the die top, so its pass-throughs inside the lane are short. The
product registers of the planner's lane sit in the same bands (most of
them around (20, 10), (50, 10), (20, 60) and (50, 60) um).

So the experiment above, which swapped all of the lane's pins for the stock
placer's, moved the pass-through edge pins as well as the bond pins under
the bumps, and does not separate the two. The likelier cause of the steady
cost is the pass-throughs crossing the lane and their repeaters next to the
multiply stages; this is a reading of cell counts and positions, and no run
has changed the edge pins alone. A planner choice that would test it is to
place the pass-through edge pins at the heights of the SRAMs, over which
their wires can run on M5 to M7, away from the product registers. It was not
built.

Placed cells of the planner's lane (left, 8a1f18a) and the baseline's
(right, 894126e): SRAMs dark grey, core cells light grey, product
registers blue, cells outside the core red
(`img/stack_a_lane_outside_core.png`, drawn by `flow/sta/lane_cells.py`).
