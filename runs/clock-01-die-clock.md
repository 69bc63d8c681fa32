# Die clock: entry at the middle, clock pins at tile centres, skew per transfer

The planner's compute die of run 32a75c9 missed fast-corner hold on 82 bond
inputs of lanes 2 and 3. Flat STA of that run, repeated with the instance
arrival table that `flow/sta/flat_sta.tcl` now writes (same routed dies,
same decisions, fast corner), shows why:

| instance | registers | mean clock arrival (ps) |
|---|---|---|
| `u_lsu` | 3225 | 117.5 |
| `u_lane0` | 1169 | 146.0 |
| `u_lane1` | 1169 | 187.8 |
| `u_lane2` | 1169 | 208.5 |
| `u_lane3` | 1169 | 211.7 |
| `u_bank0` | 2231 | 132.3 |
| `u_bank3` | 2231 | 151.9 |

The die top has no cells, and its clock ran from the west edge along one
minimum-width M8 net of 3.66 kohm and 25.6 fF (its SPEF) to every
partition's clock pin, which the block flow had put on the free site nearest
each tile's west edge. The lanes therefore clocked up to 94 ps after the
`lsu`, while every budget allowed one 60 ps die skew counted from the die's
mean.

## Fix

We kept the die top free of cells and shortened and balanced its clock wire,
and made the budgets use each instance's own arrival:

- The bottom die's clocks enter on M9 at the middle of its south edge, and the
  top die's clock bump is the clear site nearest the middle of the bond
  overlap, in the baseline as in the planner.
- The block flow puts a partition's clock pin on the free site nearest its
  tile centre, so every die-level branch is at most half a die long.
- `flow/stack/clock_estimate.py` estimates every instance's arrival from the
  placements, an Elmore model of the die wire and each master's tree
  insertion measured on the baseline blocks of c76779a (lsu 155.2/100.9,
  lane 142.2/92.5, bank 155.3/101.2 ps, slow/fast). `d2dplan --clocks` gives
  each transfer the worst arrival difference over the four corner pairs, and
  the baseline takes the worst over its bonded pairs.
- Flat STA times each bond port against its own instance's registers, and
  `flow/sta/check_clock.py` fails when the routed arrivals give a transfer
  more skew than its budget allowed.

The estimate for stack A puts every die-level branch within 26 ps of the
entry (lsu and lane 3 the farthest), and the skew allowances come to 59 ps
for the far LSU link and up to 68 ps for a lane link (specification,
"Derived figures").

On the old routed dies, timing each port against its own instance's
registers moved the compute die's fast hold WNS from -13.3 to +11.8 ps, which
shows that the miss came from the reference, and that the skew between the
instances is what the budgets must carry. That skew on the old dies (up to
94 ps) was larger than the old allowance, so the old run stays a miss.

The compute die top of the baseline (c76779a blocks) routed with the new
clock pins to 0 DRC markers and 0 open nets in a scratch run.

## Memory die setup, 4603d8a against 32a75c9

The two planner runs differed by 25 ps in the memory die's slow internal
setup WNS (+339.1 and +363.8 ps in the stored reports). Both worst paths
are inside `u_bank3`, from a write-back queue pointer to an SRAM's write
data (`wd_in[5]` of element 0 at 4603d8a, `wd_in[21]` of element 2 at
32a75c9), through cones that placement buffered differently
(`place2437`, `place2436`, ... against a chain of five BUFx5 stages). The
launch clock arrived 7 ps later in the second run and the data 23 ps
earlier. The bank was hardened again between the runs, because its edge
pins and 184 budgets moved, so the difference is placement and repair of a
re-hardened block. The baseline's seed noise cannot show this: the seed
reaches only the detailed router, and placement is identical across seeds.
