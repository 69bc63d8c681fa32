# Sign-off of the stack A die tops

`signoff` 1.6d judged the four routed die tops of the 5518ed9 release run
(planner and baseline, compute and memory) with `make signoff-dies` at
commit fe2502c, in the release clone, after the blocks' own runs. Each die is
a block whose partitions are hardened blocks (`lsu`, `lane_ft`, `bank` with
their LEF, GDS, slow and fast views, and a typical view written for this
run), and whose pads are a metal-only macro with a bare-pin model. Each of
the three groups ran in its own folder:

```
make signoff-dies SIGNOFF_RUN=planner     # 237 s
make signoff-dies SIGNOFF_RUN=baseline    # 244 s
# for one group this runs
signoff run signoff/stack_a_compute_die.toml -j 1 --only timing -D run=planner \
  -D folder=build/stack/stack_a/run -D odb=build/dietop/planner/compute/bare.odb \
  --out build/signoff/planner-compute_die-timing
```

The die GDS is streamed from the routed die top with the partitions' own
GDS, and the pad cell is drawn from its LEF pin. No DRC or LVS deck ran on
it. `flow/die/stream.py` stops when a partition has no layout ("cells
without layout: lane_ft" on a run without the `lane_ft` GDS).

## What each group reads

| group | database | why |
|---|---|---|
| timing | copy without the pads | the extractor stops on a port pin inside a pad pin (ODB-0420), as in the die flow's own extraction |
| logic | the same copy | `signoff` counts each pad as a macro that the die netlist does not hold: "macros: only in the final netlist: bump_100_0 (d2d_bump), ... and 1733 more" |
| layout | copy with the pad class set back to COVER BUMP | the release dies were routed with the pads as BLOCK, which gave "1738 overlaps: u_lane0 and bump_28_0" |

The die route now writes its database with the pad master back at COVER BUMP
(`flow/die/route.tcl`). The planner's memory die, routed again from its
floorplan with that script, gave 0 unrouted nets, 0 DRC and 0 antenna
violations, slow and fast SPEF equal byte for byte to the release's, the
same netlist for `check_driven` (0 undriven of 444 inputs), and a layout
group that passes on the routed database itself. A die routed from now on
needs no layout copy.

## Verdicts

| group | planner compute | planner memory | baseline compute | baseline memory |
|---|---|---|---|---|
| logic: size, equiv, rtl, structure, crossings | pass (2, 3, 3, 6, 3 items) | pass | pass | pass |
| layout: placement, macros, grid, routing | pass (2, 15, 7, 6) | pass (2, 11, 7, 6) | pass | pass |
| timing: corners, parasitics, clocks, constrained, exceptions | pass | pass | pass | pass |
| timing: slack | open, hold FF -20.7 ps | open, output setup SS -18.7 ps | open, setup SS -391.8 ps, output setup SS -268.6 ps | pass (setup +166, hold +24 ps) |
| timing: electrical slew at SS | 12 pins, `u_lane3/rst_n` 285.5 ps | 1 pin, `u_bank3/clk` 145.8 ps | 1072 pins, `u_lane3/rst_n` 580.3 ps | 41 pins, `u_bank0/clk` 146.5 ps |
| timing: port_buffers, sdc | open (bare-wire ports, budgets from the partitions' arrival, BUFx24 feeds) | open | open | open |
| power, ir | open (no bench) | open | open | open |

From the reports:

```
planner-compute_die-timing
  hold/func/FF: fail: -0.020662 ns (at least 0), host_cmd_data[0] to u_lsu/host_cmd_data[0]; 97 of 631 endpoints miss
  slew/func/SS: fail: 12 pins over; worst u_lane3/rst_n 0.2855 ns (at most 0.12), u_lane2/rst_n 0.2798 ns
  input_delay/func: fail: d2d_lane0_bank_ready: [0.2035, 0.9205] ns against the mean clock arrival at SS
  driver/func: fail: clk_core, clk_mem, rst_mem_n: driven by BUFx24_ASAP7_75t_R, and the specification has BUFx4_ASAP7_75t_R
baseline-compute_die-timing
  setup/func/SS: fail: -0.39179 ns (at least 0), d2d_lsu3_rsp_flit[3] to u_lsu/rsp_flit[108]; 82 of 636 endpoints miss
```

## Why timing stays with flat STA

`signoff` extracts each 440 nm die clock with the resistance of a
minimum-width wire: `clk_core` reads 4362.8 ohm, where the die flow's SPEF,
which scales resistance by width, has 396.6 ohm. At the fast corner the
clock then reaches `u_lsu/clk` at 65.6 ps against 23.1 ps, and its ramp
raises the view's hold time, which is the whole of the planner compute
die's hold miss. The memory die's output-setup miss on
`d2d_lsu3_rsp_flit[6]` has the same cause; flat STA gives that port
+37.6 ps. A die top has no registers, so `signoff` counts port budgets from
the bare clock, while the plan counts each from the mean clock arrival of the
partition copy behind it; timed from the bare clock, hold misses by 140 ps
on 604 of 631 endpoints. These items are `tool:` rows in `signoff/pending`,
with flat STA (`make sta`) standing in. The reset slew on the compute dies
and the baseline's slew and setup misses are real and agree with flat STA
(1119 and 42 pins over in flat STA for the baseline's dies); they are
ordinary rows.

## Not checked

No DRC or LVS deck ran on the die GDS. The reset crossing is given as
scheme "other" ("listed with a reason, and not verified"), because the
partitions' reset synchronisers are inside their views. The `levels` check
fails ("planner-lsu/report.json says PARTIAL"), since the blocks' runs use
`--only`.
