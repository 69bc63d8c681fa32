# Stack A after the drop: baseline die tops and the comparison at 03c139d

Stack A's drop baseline had its blocks (built at f117687, and again with
equal figures at 0af354f, run record "Stack A's planner checks and drop
baseline at 0af354f") and a routed memory die top, but its compute die top
had been stopped after four router passes. So no bar after the drop that
needs the baseline had been judged. This run finishes it and runs the
planner again beside it, in one clean clone of 03c139d whose build folder is
the one of the 0af354f run (a link under /var/cache). The commits between
0af354f and 03c139d change documents and a make comment only, none of the
planner, block flow, die flow or test stack.

## What was run

    make drop-baseline-a DIE_CORES=8        (stopped, see below)
    make die-tops STACK=stack_a CHECK_BITS=1 RUN=build/die/stack_a/baseline_drop \
      DIES=compute DIE_CORES=8 DIE_DROUTE_END_ITER=20
    make sta | clock-check | length | check-driven STACK=stack_a RUN=build/die/stack_a/baseline_drop
    make drop-planner-a NUM_CORES=9         (twice: the second run adds the comparison)
    make equiv STACK=stack_a RUN=build/stack/stack_a_drop/run CHECK_BITS=1
    make equiv STACK=stack_a RUN=build/die/stack_a/baseline_drop CHECK_BITS=1
    make signoff-blocks STACK=stack_a SIGNOFF_RUN=planner_drop
    make signoff-dies STACK=stack_a SIGNOFF_RUN=planner_drop
    make signoff-dies STACK=stack_a SIGNOFF_RUN=baseline_drop
    make noise-drop-a

`make drop-baseline-a` was stopped two minutes in, because it had begun to
harden every baseline block again from synthesis: the baseline's block
flow is ORFS's, which goes by file dates, and every file of a fresh clone
is newer than the blocks in the build folder (known issues, "Die-top flow
and baseline"). Before the stop it had rewritten the synthesis outputs of
the `lsu` and the `bank` and the start of the lane's floorplan synthesis,
none of which the die tops or the checks read; each block's final
database, abstract and timing views are those of 0af354f. The make steps
that `drop-baseline-a` runs after the blocks were then run one by one as
above. The memory die top was not routed again: its route of 0af354f (0
markers after four passes) stands.

## Drop baseline: compute die top

Global routing took 45 minutes, and the detailed router 1 h 42 min on eight
threads for its 20 passes. Markers after each pass:

```
14492 8286 5707 4316 3805 3442 3180 2995 2910 2645 2154 1753 1581 1182 939 721 455 988 228 122 78
unrouted_nets 0
drc_violations 78
antenna_violations 0
```

The 78 are 58 shorts, 16 minimum steps and 4 spacing markers on M8 and M9,
many between the 440 nm `clk_core` wire and the supply straps, and die-top
sign-off fails layout on them (`routing`: 31 shorts).

## The comparison

`compare.md` of the second `make drop-planner-a` (excerpt; setup at slow,
hold at fast):

```
| compute | slow | bond_ports_failing | 187 | 0 |
| compute | slow | interface_setup_wns_ps | -461.7 | 128.2 |
| compute | slow | internal_setup_wns_ps | 211.9 | 249.2 |
| compute | fast | internal_hold_wns_ps | 27.8 | 23.5 |
| compute | - | drc_violations | 78 | 0 |
| memory | slow | internal_setup_wns_ps | 307.6 | 312.4 |
| memory | fast | internal_hold_wns_ps | 25.3 | 25.3 |
| memory | - | drc_violations | 0 | 0 |
| both | - | interface_length_um | 261005 | 93683.8 (64.1% less) |
```

| figure | baseline | planner |
|---|---|---|
| bond ports failing, compute slow / fast | 187 of 1020 (-461.7 ps) / 0 | 0 / 0 |
| bond ports failing, memory | 0 | 0 |
| compute internal setup (slow) / hold (fast), ps | +211.9 / +27.8 | +249.2 / +23.5 |
| memory internal setup (slow) / hold (fast), ps | +307.6 / +25.3 | +312.4 / +25.3 |
| routed clock check | fails, 179 transfers, worst -4.2 ps (`d2d_lane2_rd_valid`, 96 allowed, 100.2 routed) | pass, 10.8 ps to spare (`d2d_lane2_bank_ready`, 104 allowed, 93.2 routed) |
| die-top router markers | 78, 0 | 0, 0 |
| interface routed length, um | 261,005 | 93,683.8 (64.1% less) |
| dies against their RTL, `CHECK_BITS=1` | both equal, planted faults refused (6 passed) | both equal, planted faults refused (6 passed) |
| undriven partition inputs | 0 | 0 |

The planner's run equals that of f117687 in every figure read: blocks
`lsu` +3.9 / +15.9 ps, `lane_ft` +8.4 / +12.5, `bank` +18.8 / +7.6 in their
own final reports, replay 3645 kept and 0 moved, 1806 of 1806 bumps
matched, bump over pin 3811 of 3811 before and after routing, clock check
10.8 ps, length 93,683.7 um in its own step (93,683.8 in `compare.md`,
which sums the dies again).

## Sign-off

`make signoff-blocks SIGNOFF_RUN=planner_drop`: each block passes its 19
checks, with power and ir open (no block bench).

`make signoff-dies SIGNOFF_RUN=planner_drop`: logic and layout pass on both
dies but for power and ir; timing is open only on the pending rows, with
the figures of f117687:

```
fail hold/func/FF: -0.009195 ns (at least 0), host_cmd_data[32] to u_lsu/host_cmd_data[32]; 41 of 663 endpoints miss
fail slew/func/SS: 10 pins over; worst u_lane3/rst_n 0.2497 ns (at most 0.12), u_lane2/rst_n 0.245 ns (at most 0.12)
fail output_setup/func/SS: -0.009868 ns (at least 0), u_bank3/rsp_flit[29] to d2d_lsu3_rsp_flit[29]; 29 of 548 endpoints miss
fail slew/func/SS: 1 pins over; worst u_bank3/clk 0.1224 ns (at most 0.12)
```

`make signoff-dies SIGNOFF_RUN=baseline_drop`: logic passes on both dies;
the compute die fails layout on its router markers and timing on slack
(setup -249.2 ps at SS on `d2d_lsu3_rsp_flit[26]`, output setup -348.8 ps
on `d2d_lsu3_cmd_valid`) and slew (993 pins over at SS, `u_lane1/rst_n`
1019 ps); the memory die fails only electrical (200 pins over at SS, worst
`d2d_lane1_rd_data[22]` 281.1 ps). The drop baseline's block sign-off of
0af354f stands, its blocks being the same databases.

## Rerun noise of the drop baseline

`make noise-drop-a` rebuilt the drop baseline's lane at clock
uncertainties of 8, 9, 11 and 12 ps, three threads each, and timed the
compute die with each:

```
# die figure (ps) reference u8 u9 u11 u12 spread
compute internal_setup_wns_ps 211.9 212.8 216.3 222.9 227.5 15.6
compute internal_setup_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
compute internal_hold_wns_ps 27.8 27.8 27.8 25.2 24.0 3.8
compute internal_hold_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
```

The planner's compute die setup (+249.2 ps) lies above all five runs, and
its hold (+23.5 ps) 0.5 ps under the lowest, so the internal bar is missed
on compute die hold. The planner's worst hold path is inside the `lsu`:

```
Startpoint: u_lsu/u_queue.rd_ptr[4]$_SDFFE_PN0P_
Endpoint: u_lsu/u_queue.u_ram.g_macro[3].g_256x32.u_ram
 117.8  117.8   clock network delay (propagated)
  11.7  182.1 v u_lsu/hold5413/Y (BUFx2_ASAP7_75t_R)
        207.1   data arrival time
 133.6  133.6   clock network delay (propagated)
  50.0  183.6   library hold time
         23.5   slack (MET)
```

The baseline's is a response register into a receive buffer of its `lsu`
in the reference run (27.8 ps) and lane 3's operation queue into its
register file SRAM in the rebuilds at 11 and 12 ps (25.2 and 24.0 ps).
The noise runs vary the lane only, so no rebuild spread of the `lsu` is
measured. The memory die's planner figures are ahead on setup (+312.4
against +307.6 ps) and equal on hold (+25.3 ps) at the report's 0.1 ps.

## Pictures

`img/stack_a_2560_drop_baseline_compute_die_wires.png` and
`img/stack_a_2560_drop_planner_compute_die_wires.png`: the routed compute
die tops with their M8 and M9 signal wires, from `flow/die/snapshot.tcl`
with `SNAPSHOT_WIRES=1`, reduced to 32 colours with `magick -colors 32`.

## Not run

Stack B's drop baseline (its blocks and memory die top were lost with an
earlier machine, and blocks plus a compute die top take longer than was
left); IR analysis of either drop run.
