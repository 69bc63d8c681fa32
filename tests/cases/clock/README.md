# Clock estimate and routed clock check cases

These inputs feed `flow/stack/clock_estimate.py` and `flow/sta/check_clock.py` in `tests/clock` (`make clock-test`). They are small enough to work by hand, and no OpenROAD run is involved. The bump plan and placements hold only the keys the two scripts read, so the planner cannot take them.

## Estimate

The compute die (bottom, R0) is 40 x 20 um and holds `u_core`, a 20 um square tile at the origin. The memory die (top, MZ_MY) is 32 x 20 um, placed at (8, 0) um, and holds `u_mem`, also a 20 um square at its own origin. The die-top clock wire has r = 100 ohm/um and c = 0.2 fF/um, each clock pin loads it with 4 fF, and the bond adds 10 ps.

Every wire segment on the path adds r L (c L / 2 + C), where C is the capacitance beyond the segment, and 1 ohm x 1 fF is 0.001 ps.

| item | path | Elmore delay |
|---|---|---|
| `u_core` wire | entry (20, 0) up 10 um to y = 10, west 10 um to the pin (10, 10) | 1000 (1 + 2 + 4) + 1000 (1 + 4) = 12000 ohm fF, 12.0 ps |
| feed to the bond | entry (20, 0) up 10 um, east 4 um to the middle of the overlap (24, 10) | 1000 (1 + 0.8 + 4) + 400 (0.4 + 4) = 7560 ohm fF, 7.56 ps |
| `u_mem` wire | bond site at (16, 10) in the memory frame, 6 um west to the pin (10, 10) | 600 (0.6 + 4) = 2760 ohm fF, 2.76 ps |

With the tree insertions of `clock_trees.json` added and the result rounded to 0.1 ps, we expect:

| row | slow (ps) | fast (ps) |
|---|---|---|
| compute entry | 0.0 | 0.0 |
| `u_core` | 12.0 + 120.0 = 132.0 | 12.0 + 80.0 = 92.0 |
| memory entry | 7.56 + 10 = 17.6 | 17.6 |
| `u_mem` | 2.76 + 110.0 = 112.8 | 2.76 + 70.0 = 72.8 |

`compute_branch.placement.json` puts two pins on one trunk: `u_west`, a 10 um tile at the origin (pin at (5, 5)), and `u_east`, a 20 um tile at (20, 0) (pin at (30, 10)). The trunk runs at their mean height, y = 7.5 um, so each pin has a 2.5 um stub (4.5 fF with its pin). The riser is 7.5 um long and sees all 15.5 fF of the net: 750 (0.75 + 14) = 11062.5. Towards `u_west` the trunk is 15 um and sees only the west stub beyond it: 1500 (1.5 + 4.5) = 9000. Towards `u_east` it is 10 um: 1000 (1 + 4.5) = 5500. Each stub adds 250 (0.25 + 4) = 1062.5. That gives 21.125 ps to `u_west` and 17.625 ps to `u_east`, so `u_west` comes to 71.1 / 51.1 ps and `u_east` to 137.6 / 97.6 ps.

## Routed check

`check/sta` holds the tables flat STA writes for each die and corner, and `check/plan/decisions.json` holds three budgeted transfers between `u_core` and `u_mem`. The routed arrivals are `u_core` 140.0 / 95.0 ps and `u_mem` 118.0 / 75.0 ps, and the clock feed through the compute die takes 8.0 ps slow and 6.0 ps fast. The memory entry therefore follows the compute die's corner, 18.0 ps slow and 16.0 ps fast.

| compute, memory corner | r(`u_core`) | r(`u_mem`) | difference |
|---|---|---|---|
| slow, slow | 140.0 | 18.0 + 118.0 = 136.0 | 4.0 |
| slow, fast | 140.0 | 18.0 + 75.0 = 93.0 | 47.0 |
| fast, slow | 95.0 | 16.0 + 118.0 = 134.0 | 39.0 |
| fast, fast | 95.0 | 16.0 + 75.0 = 91.0 | 4.0 |

The routed skew is 47.0 ps. `d2d_req` is allowed exactly 47 ps, so the check passes with no margin. Note that taking the memory entry at the memory die's own corner would give 49.0 ps and fail it. The tests lower the allowance of `d2d_ack` to 46 ps to see the check fail, and spoil the tables to see it stop with an error.
