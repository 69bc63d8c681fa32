# Stack B's baseline after the drop (8a1f18a)

Stack B after the drop had no rebuilt baseline: the rebuild at c1a625d was
lost with its machine while its compute die routed, and so was a second at
fd8bc77. This run rebuilds it from its own script on the post-drop netlist
and stack B's floorplan, with the block flow of f0aeef6 (hold trim, port
buffers at far pins), which 8a1f18a still has: the commits between change
stack A's planner uncertainty and documents only.

## Launch

In a clean clone of 8a1f18a with an empty build folder (linked under
/var/cache), beside the stack A drop release and `make planner-a`:

    nice -n 4 make drop-baseline-b DIE_CORES=3
    make -j3 signoff-blocks STACK=stack_b SIGNOFF_RUN=baseline_drop
    make equiv STACK=stack_b RUN=build/die/stack_b/baseline_drop CHECK_BITS=1

The last ran twice. The first time both dies equalled their RTL and the
memory die refused its planted swap and drop, but the compute die's planted
swap was not refused: the planter had swapped `u_lane0/bond_ret[0]` and
`[10]`, both driven by the wrapper's tie outputs (`lane0_bond_ret_tie[0]`
and `[10]`), which changes nothing, so that self-check failed (5 passed, 1
failed). The planter was changed to leave out tie-driven nets (9c2fb54), copied into
the clone, and the target run again: both dies equal, the compute die
refused the swap of `u_lane0/east0_ret[0]` and `[10]` and the drop of
`u_lsu/rsp_flit[124]`, and the memory die its swap and drop (6 passed, 0
failed). A third run with the planter of eef3e86, which also knows the
planner's tie name, gave the same plants and verdicts.

The first started at 11:33 and ended at 14:58; its blocks were done by
13:04 and its compute die top stopped after the 20 detailed routing passes
that stack B's baseline allows, with 89 markers. It exits 2 because the
baseline fails the routed clock check (736 of 1270 transfers over the single
allowance, worst -14.7 ps on `d2d_lsu1_cmd_valid`, `u_lsu` to `u_bank1`, 96
allowed and 110.7 routed), as stack B's baseline has in every run; its STA,
length and driven-input stages ran.

## Figures, against the planner after the drop (f0aeef6)

The planner's figures are those of `make drop-planner-b` at f0aeef6 (run
record "Fifth run of stack B, and stack B after the drop again"), whose
block flow is the same.

| item | baseline (8a1f18a) | planner (f0aeef6) |
|---|---|---|
| bond ports failing, compute slow / fast | 267 / 7 (setup -568.7 / -84.8 ps) | 0 / 0 of 1270 |
| bond ports failing, memory slow / fast | 0 / 0 | 0 / 0 |
| internal setup WNS, compute / memory slow | +241.1 / +412.5 | +250.1 / +320.1 |
| internal hold WNS, compute / memory fast | +16.2 / +21.1 | +22.6 / +24.6 |
| every internal TNS | 0 | 0 |
| pins over 120 ps slew at die level, compute slow / fast, memory slow / fast | 1728 / 159, 100 / 0 | see the planner's record |
| routed clock check | fails, 736 transfers over the allowance | pass, 5.4 ps to spare |
| die tops: unrouted, DRC | compute 0, 89; memory 0, 0 | 0, 0 on both dies |
| undriven partition inputs | 0 | 0 |
| interface length | 321,371.7 um (compute 247,554.8, memory 73,817.0) | 117,346 um, 63.5% less |

Blocks of the baseline, final ORFS report (setup slow / hold fast): `lsu`
+132.2 / +14.9 ps, `lane_ft` +4.0 / +11.0, `bank` +174.9 / +13.3.
`signoff` (timing, layout, decks, logic; fresh process): `lsu` and `bank`
pass their 19 checks (worst setup SS / hold FF +132.7 / +15.9 and +171.7 /
+13.3 ps); the `lane_ft` passes 17 and fails routing and LVS on two M7 shorts
between VSS and its tie-low pins (`east0_ret_tie[0]` at 75.792, 38.850 um
and `east3_ret_tie[16]` at 64.272, 44.653 um), the fault of stack B's baseline `lane_ft` before the drop
(known issues, "Stack B and the netlist drop"). Its timing passes (+4.0 /
+11.0 ps).

Worst internal setup paths of the baseline: compute, `u_lane0`'s register
file into `g_elem[2].product[31]`; memory, `u_bank4`'s write queue read
pointer into `g_store[0]`, the same kind of path as the planner's.

## Reading

The compute die meets the internal bar after the drop (+250.1 against
+241.1 ps setup, +22.6 against +16.2 ps hold), and the length bar (63.5%
below). The memory die's internal setup is 92.4 ps behind the baseline's.
The baseline's bank after the drop was not rebuilt at other uncertainties
(`make noise-memory-drop-b` was not run); before the drop the same bank
spread over 33.3 ps, and stack A's drop bank over 43.0 ps, both well under
the gap, so the memory die misses the internal setup bar after the drop on
stack B too. Its internal hold is ahead. The baseline's die-top DRC (89)
counts as the baseline's; the planner's dies have none.

The two runs are of different commits with the same block flow and die
flow; they did not run on the same machine at the same time.
