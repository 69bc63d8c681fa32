# Planner test stacks

`stackgen.py` builds the small two-die stacks that the behaviour tests in `tests/plan` feed to `d2dplan`. Each stack is a bump plan and one floorplan export per die, in the formats of "Data formats". The tests write the stacks they need into their own build folder at run time and never commit them, because a JSON file has no place for a first line saying it was generated. To look at one, run

```
python3 tests/cases/plan/stackgen.py build/plantests/stacks row chain
```

## The base stack

The compute die holds an `lsu` tile at the west end and a row of lane tiles east of it, and the memory die holds one bank over each lane. A tile is 8 pitches (15360 nm) square on the 1920 nm lattice, with the lattice origin at (960, 960), so every tile corner is a lattice cell corner. Lanes alternate R0 and MX and bank k takes lane k's orientation. The memory die is placed MZ_MY, so the bank over lane 0 sits at the east end of the memory die's own frame.

Every lane link has a 4-bit read bus (bank to lane) and a 4-bit write bus, and the LSU link to each bank has a 3-bit command bus and a 2-bit response bus. Lane and bank have one SRAM column each, stacked over each other, so the sites over it are poor on both dies. The supply pattern has a period of 8 by 8 sites, with VDD at the four block corners and VSS at the four centre sites. It maps onto itself under MX, MY and both die flips.

## Cases

| case | change from the base stack | expected |
|---|---|---|
| `row` | none (three lanes) | plans |
| `row_mzmx` | memory die MZ_MX | plans |
| `offset_x` | memory die 3 pitches west, supply in whole rows | plans, every bump mates |
| `offset_x_mzmx` | as `offset_x`, memory die MZ_MX | plans, every bump mates |
| `chain` | four lanes, one bank over lane 3, LSU link only | LSU link fed through lanes 0 to 2 |
| `selfface_detour` | lanes R0, MY, R0, banks all R0 with another master in the middle, track offset 32 | LSU link to bank 2 goes through the banks |
| `selfface_blocked` | lanes and banks R0, MY, R0, track offset 32 | refused, no route for the LSU link to bank 2 |
| `selfface_tracks` | as `selfface_detour` on the ASAP7 M7 track offset of 16 nm | refused, track residue 32 nm |
| `top_mz`, `top_r0` | memory die MZ or R0 | refused |
| `bottom_mzmy` | compute die MZ_MY | refused |
| `lane_r90`, `lane_r180` | lane 1 turned | refused |
| `origin_off_lattice` | lane 2 moved 640 nm east | refused, residue (640, 0) nm |
| `width_off_pitch` | lane 640 nm wider | refused, master size residue (640, 0) nm |
| `supply_not_mirrored` | supply period 2 by 2 with VDD at (0, 0) only | refused, residue (0, 1) sites |
| `pair_maps_differ` | memory die 2 pitches north, supply in whole columns | refused, map residue (0, 7680) nm |
| `no_site_supply` | one lane, every site a VDD site | refused, no site |
| `no_site_outside` | one empty tile between `lsu` and lane 0 | refused, no route for the LSU link |
| `channels_all_used` | two lanes, lane 0 of its own master `lane_west`, one bank over lane 1 | LSU link fed through lane 0, and every copy uses every channel port it has |
| `row_480ps` | both periods 480 ps, `die_skew_ps` 100 | plans, with bank 0's `resp` at its bound and the rest of the hold need split between lane 0's response pass-through and the `lsu` by their bounds |
| `chain_380ps` | as `chain` with both periods 380 ps | plans, with the compute die's hold share of the `lsu`'s `cmd3` split over the `lsu` and the four lanes by their bounds, and nothing handed to bank 3 |
| `row_380ps` | both periods 380 ps, `die_skew_ps` 100 | refused, the hold need of an LSU command bit is beyond the bounds of its stages |
| `row_350ps` | both periods 350 ps, `die_skew_ps` 100 | refused, no route of the LSU link to bank 2 fits the period |
| `row_700ps_ratio` | both periods 700 ps, `die_skew_ps` 100, `hold_corner_ratio` 0.43 | plans, with hold handed from every lane bit's launch register and from most LSU bits to the other die, and lane pass-throughs and `lsu` command ports held at their bound |
| `row_800ps_ratio` | both periods 800 ps, `die_skew_ps` 100, `hold_corner_ratio` 0.58 | plans, and the `lane_ft` pass-throughs from `ft_bank_cmd_w0[0]` and `[1]` to the bond have a bound of exactly 29 ps (0.58 x (75 - 25), where 75 ps is lane 2's setup share), which enters the split of every LSU command bit that crosses them |
| `lane_corners` | one R0 lane, the read bus alone, its registers at opposite tile corners on both dies, period 150 ps, `die_skew_ps` 20 | refused, a read port's setup share is below `register_delay` |

The timing figures of every case are those of the base stack (bond 10 ps, hold margin 20 ps, 1 ps per um of wire, 25 ps a pass-through and 60 ps a register), and only the period, the skew allowance and the hold corner ratio change. The bump plans leave `hold_corner_ratio` out, so its default of 1 applies, except in the two `_ratio` cases. At a ratio of 1 neither of them has a bound that binds. In `lane_corners` the even read bits have their registers at the south-west corner of both masters (960, 960) nm and the odd bits at the north-east corner, so the mean register location of the bus lies over the middle of the bond overlap. The route check, made before the bits have sites, passes the link at 150 ps (2 x 60 + 10 + 20, with no wire) and refuses it at 149 ps, while each bit runs corner to corner on the two dies.

In `channels_all_used` each wrapped master has a single copy, so every channel port it gains carries a link. In `chain`, `row`, `offset_x` and `selfface_detour` some copies leave channel ports unused, and these must be unconnected at the die top.

The R0 and MY cases use an M7 track offset of 32 nm. On the ASAP7 offset of 16 nm an MY copy of a tile whose width is a multiple of 64 nm lands 32 nm off the tracks of its R0 neighbour, and the planner refuses the stack for that before it looks at edge capacity (case `selfface_tracks`).

The shifted stacks use supply patterns made of whole rows (`offset_x`) or whole columns (`pair_maps_differ`). Such a pattern is unchanged by the shift, so these cases plan or fail on the map rule alone and never on the supply phase.

## Stack B

`stackb.py` generates planner inputs of stack B's shape from the committed files of `tests/cases/stack_b`: its bump plan, both die placements and the SRAM slots of each master (at the 8360 x 42000 nm footprint of fakeram7_256x32). Every lane link carries 2 read and 2 write bits, every LSU link 2 command bits and 1 response bit, and the memory die's clock and reset cross as the two unregistered signals. The generated bump plan leaves out `assembly_lef` and gives `timing.die_skew_ps` of 60 ps instead of a clock arrival file. Like the small stacks, these inputs are written at run time and never committed.

| case | change from stack B | expected |
|---|---|---|
| `stack_b` | none | plans, every bump mates |
| `stack_b_lane2_my` | `u_lane2` MY instead of R0 | refused, supply residue (3, 0) sites |
| `stack_b_memory_north` | memory die loc (71680, 10240), one supply period north | refused, map residue (0, 20480) nm |
| `stack_b_memory_north` with loc (71680, 2560) | memory die one pitch north | refused, supply residue (0, 3) sites on an MX bank |
| `stack_b_memory_off_lattice` | memory die loc (72680, 0) | refused, lattice residue (1560, 0) nm |

## Packed LSU buses

`packedgen.py` builds small stacks of stack B's shape in which the `lsu` carries every LSU link on two packed buses, `cmd_flit` and `rsp_flit`, with one bit range per bank (bank k's range starts at k times its width), as the stack's own `lsu` does. The compute die holds the `lsu` and four lanes, alternating R0 and MX, on the 1920 nm lattice with stack B's supply pattern. The memory die is moved four pitches west, so bank 0 straddles the `lsu` and lane 0 and bank k straddles lanes k - 1 and k. The registers of bank 0's range sit in the middle of the strip where the `lsu` and bank 0 overlap, on both dies, and those of the other ranges at the `lsu`'s west end.

| case | change | expected |
|---|---|---|
| `packed` | 3 command and 2 response bits a range | plans, bank 0's range bonds inside the `lsu` and the other ranges leave by its east edge |
| `packed_wide` | 11 command and 11 response bits a range | the same. The `lsu`'s east side has 68 edge positions, enough for three ranges (66 pins) and not for four (88), so the stack plans only when each range takes its own side |
| `hold_window` | as `packed` with a skew allowance of 200 ps | plans, and bank 0's hold share on `rsp_flit` is held below the smallest setup share of the port over the bank copies |
