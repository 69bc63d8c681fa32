# First run of stack B

The first run of stack B took its case as committed in 4d8d0af (placements,
bump plan, SRAM slots clear of the LSU link strips, flow settings) through
both flows in a clean clone, with the clock estimate still on stack A's tree
figures. Its purpose was to find what the five-lane arrangement breaks and
to measure B's own trees before B is frozen.

## Launches

| commit | what | outcome |
|---|---|---|
| 4d8d0af | `make planner-b` | refused at `plan`: `link d2d_lsu4_cmd_flit: the east edge of master lsu holds 378 edge pins, 403 needed` |
| 4d8d0af | `make baseline-b` | `lane_ft` refused at pin placement: `PPL-0011 Number of IO pins assigned to the top layer (1304) exceeds maximum number of available top layer positions (1148)`; `lsu` and `bank` routed |
| 34f534d | `make planner-b` again, same clone | 23 of 24 stages passed (below); `baseline-compare` had no baseline figures to read |
| 477019c | the baseline's `lane_ft` alone (`make baseline-blocks BASELINE_MASTERS=lane`) | routed |
| e693228 | `make tree-figures` on both flows' routed blocks | B's own trees (below) |

## The refused plan

The refusal named the lsu's east edge, but that was only the deepest state
of an exhaustive search (1701 nodes). A debug build that counted every
rejection showed the real cause: the planner kept one side and direction per
master bus, and the lsu's packed `cmd_flit` and `rsp_flit` carry one 35-bit
range per bank. In stack B bank 0 bonds in the lsu's own tile while the other
banks' ranges leave by its east edge, so every route of bank 0's link that
did not cross the edge was rejected with "port lsu.cmd_flit would need two
placements or directions". The side and direction are now taken per bit
range, as the width already was (34f534d). Stack B then plans in 10 s:
1190 registered bond signals in 80 links, 32 links on feedthroughs, 20435
search nodes, exhaustive. Stack A's plan of the 5518ed9 run came out the
same apart from file paths.

The message itself still names the deepest failed state, not the rejection
that blocked the search, which is listed in the known issues.

## The baseline's lane

B's baseline `lane_ft` carries five lanes' travelling links and has 1304
pins with its tie outputs, more than the 1148 slots of the 1920 nm slot
columns that stack A's uses. B's `flow.mk` sets 1280 nm columns (20 M7
tracks, about 1700 slots), and the lane then routed.

## Planner run (34f534d)

| check | result |
|---|---|
| `d2dcheck` on the written assembly | 2172 of 2172 bumps matched, `read_3dbx` 4344 compared, 0 differing |
| `check_3dblox` | 2 dies, 0 markers |
| bump over pin, before and after routing | 4269 passed, 0 failed |
| die tops | 0 unrouted nets, 0 DRC, 0 antenna on both dies |
| undriven partition inputs (`check_driven`) | 0 on both dies, lane 4's tied bond inputs included |
| routed clock check | pass |
| interface routed length | 103,976 um (compute 90,818.7, memory 13,157.6) |

Flat STA of each die (ps, 5% derate):

| die, corner | bond ports failing | interface setup / hold | internal setup / hold |
|---|---|---|---|
| compute, slow | 0 | +144.4 / +65.8 | +218.2 / +48.9 |
| compute, fast | 0 | +263.3 / +29.5 | +565.5 / +21.3 |
| memory, slow | 15 | +34.1 / -19.2 | +320.1 / +55.7 |
| memory, fast | 68 | +94.0 / -68.2 | +696.6 / +21.4 |

Every failing port is a bank output of the LSU link of bank 0 or bank 1
(`rsp_flit`, `rsp_valid`, `cmd_credit`, `mem_ready`). For example:

```
Startpoint: u_bank0/rsp_flit[11]$_DFFE_PP_
Endpoint: d2d_lsu0_rsp_flit[11] (output port clocked by clk_mem)
 115.0  115.0   clock network delay (propagated)
  28.6  143.6 v u_bank0/rsp_flit[11]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_L)
  13.9  164.0 ^ u_bank0/output326/Y (BUFx2_ASAP7_75t_R)
 115.0  232.5   output external delay
        -68.2   slack (VIOLATED)
```

The bank master takes the smallest setup share and the largest hold share
of its five copies. At `rsp_flit[11]` the largest hold share came from bank
0 (115 ps, because the lsu's registers sit right beside the bond) and the
smallest setup share from bank 4 (157 ps, four lanes away), so the block had
to pad 115 ps of hold inside 157 ps of setup. Its hold repair gave up
(`hold ECO: no buffer fits before rsp_flit[11]`, 76 endpoints left), and
every copy of the port missed hold. The planner now holds a copy's hold
share at a register port one register delay below the port's smallest setup
share and gives the rest to the other die (e79ecd4). On the same floorplan
the bank's `rsp_flit[11]` then needs 57 ps and the lsu's input takes the
other 59 ps. 36 lines of the bank's budget and 36 of the lsu's changed, two
pass-throughs of the lane, and stack A's plan stayed the same.

Blocks, final ORFS setup slack (ps): planner `lsu` +5.9, `lane_ft` +14.2,
`bank` +18.2; baseline `lsu` +122.8, `lane_ft` +5.0, `bank` +143.1, every
TNS 0. The baseline's die tops were not built in this run, because its lane
was rebuilt on its own.

## B's own trees

Tree insertion on the routed blocks of this run (slow / fast, ps), against
stack A's figures that planned it:

| master | planner, A's file | planner, B's blocks | baseline, A's file | baseline, B's blocks |
|---|---|---|---|---|
| `lsu` | 163.1 / 107.6 | 166.3 / 108.8 | 160.3 / 105.8 | 157.5 / 101.4 |
| `lane` | 128.1 / 84.7 | 149.7 / 98.6 | 143.8 / 93.9 | 145.8 / 95.7 |
| `bank` | 151.5 / 100.2 | 153.0 / 100.9 | 155.1 / 101.0 | 151.1 / 99.6 |

The planner's lane clocks 21.6 ps later than on stack A: its pins now fill
the lane link strip and the LSU link strip at both ends. B's tree files now
hold these figures (e79ecd4), and stack B is frozen at that commit.

## What did not run

No sign-off, drop analysis or die equivalence ran on this run, and the
baseline's die-level figures come from the next run only.
