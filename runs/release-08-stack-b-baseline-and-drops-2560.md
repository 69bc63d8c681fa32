# Stack B's baseline dies and both stacks after the drop at 2560 nm

These runs follow run record "Stacks A and B on the mended RTL at 2560 nm".
Each ran in a clean clone with an empty build folder linked under
/var/cache. The machine they ran on was replaced before every result was
read, and its build folders went with it. The figures below were read from
the runs' reports before that; where a stage's result was not read, this
record says so.

| run | commit | targets |
|---|---|---|
| stack B baseline dies | 2403612 | in the clone of the first stack B run, whose baseline blocks were built: `make die-tops STACK=stack_b DIE_CORES=5` (20 router passes), then `sta-b`, `clock-check-b`, `length-b`, `check-driven STACK=stack_b`, `signoff-blocks STACK=stack_b SIGNOFF_RUN=baseline`, `equiv` and `signoff-dies` of the baseline |
| stack B comparison | c2d34bb | `make planner-b NUM_CORES=6 STACK_BASELINE_RUN=` the run above, in the clone of the second planner run; `make ir STACK=stack_b RUN=` its planner run and `signoff-dies STACK=stack_b SIGNOFF_RUN=planner` |
| stack A after the drop | f117687 | `make release-drop-a DROP_PREVIOUS=` the stack A planner run of 28e952a `DROP_BASELINE_PREVIOUS=` its baseline, `RELEASE_PLANNER_CORES=9 RELEASE_BASELINE_CORES=5 NUM_CORES=9`, and `signoff-dies STACK=stack_a SIGNOFF_RUN=planner_drop` |
| stack B after the drop | f117687 | the same with stack B's planner run of c2d34bb and its baseline of 2403612, and `signoff-dies STACK=stack_b SIGNOFF_RUN=planner_drop` |

The commits between 2403612, c2d34bb and f117687 change documents, stack B's
clock tree figures and the baseline's die-top pass limit for stack A; none
changes stack B's baseline inputs.

## Stack B's baseline dies

The compute die top stopped at the 20-pass limit with 763 router markers,
the memory die top with 2.

| figure | baseline (2403612) | planner (c2d34bb) |
|---|---|---|
| bond ports failing, compute slow / fast | 268 (setup -593.0 ps) / 4 (-112.9 ps) | 0 / 0 of 1190 |
| bond ports failing, memory | 0 / 0 | 0 / 0 |
| compute internal setup (slow) / hold (fast), ps | +205.0 / +13.9 | +236.8 / +20.3 |
| memory internal setup (slow) / hold (fast), ps | +255.3 / +20.4 | +323.2 / +22.7 |
| routed clock check | fails, 1028 transfers over the allowance, worst -64.5 ps (`d2d_lsu1_cmd_valid`, 94 allowed, 158.5 routed) | pass, 0.1 ps to spare |
| die tops: router markers | 763, 2 | 0, 0 |
| interface routed length, um | 309,685 | 118,636.8 (61.7% less) |
| undriven partition inputs | 0 | 0 |
| dies against their RTL | both equal, planted swap and drop refused | both equal, planted swap and drop refused |

The planner's comparison (`flow/stack/compare.py`, in the c2d34bb run)
judged every bar that one run can judge met, and found the planner ahead of
the baseline's run on internal setup and hold of both dies, so the internal
bar holds whatever the baseline's rerun spread.

Block sign-off of the baseline (`make signoff-blocks STACK=stack_b
SIGNOFF_RUN=baseline`): `lsu` and `bank` pass their 19 checks; `lane_ft`
fails `slack` on output setup, -24.2 ps on `west0_fwd[34]` to `bond_fwd[34]`
(5 of 451 endpoints), as in its own final report. The die-top sign-off of
the baseline fails layout on the router markers and timing on slack and slew;
its timing items were not analysed further.

The bank's point proofs and the IR analysis of the baseline, and the point
proofs of the planner, ran after these stages; their results were not read
before the machine was replaced.

## Stack B's planner: IR and die-top sign-off

`make ir STACK=stack_b RUN=` the c2d34bb planner run: 54 checks pass; the
compute die grid misses its share of 10 mV (13.2 / 15.4 mV VDD / VSS with
OpenSTA's power, 14.2 / 16.6 mV at the design figure), as it does on stack
A.

`make signoff-dies STACK=stack_b SIGNOFF_RUN=planner`: logic passes; layout
passes but for power and ir (no bench, pending rows); timing fails only on
items that the pending list now holds. `signoff` extracts the 440 nm die
clock wires at the resistance of a minimum-width wire (`clk_core` 5004.5
ohm at SS where the die flow's SPEF gives 455.0, `d2d_clk_mem` 4473.4
against 406.7), and the slow ramp this gives at the partitions' clock pins
makes the compute die miss hold on `host_cmd_data[13]` by 22.0 ps at FF and
the memory die miss output setup on `d2d_lsu4_rsp_flit[23]` by 29.1 ps and
hold by 2.1 ps; flat STA with the flow's SPEF gives the same ports +13.8,
+37.0 and +24.8 ps. The reset wire `rst_core_n` misses the 120 ps slew limit
at the partitions (`u_lane4/rst_n` 339.4 ps at SS), which flat STA reports
too.

## Stack A after the drop (f117687)

Replay: 3645 signals kept, 0 moved, 170 added, 0 removed. Mating: 1806 of
1806 matched, `read_3dbx` 3612 compared and 0 differing, `check_3dblox` 0
markers; bump over pin 3811 of 3811 before and after routing.

| figure | planner (f117687) |
|---|---|
| bond ports failing, either die and corner | 0 of 1020 |
| compute internal setup (slow) / hold (fast), ps | +249.2 / +23.5 |
| memory internal setup (slow) / hold (fast), ps | +312.4 / +25.3 |
| memory interface setup (slow) / hold (fast), ps | +38.0 / +17.3 |
| routed clock check | pass, 10.8 ps to spare |
| die tops: router markers | 0, 0 |
| interface routed length, um | 93,683.7 |
| undriven partition inputs | 0 |
| dies against their RTL, `CHECK_BITS=1` | both equal |

Blocks (own final reports, setup slow / hold fast, instance utilization):
planner `lsu` +3.9 / +15.9 ps, 70.1%; `lane_ft` +8.4 / +12.5 ps, 74.5%;
`bank` +18.8 / +7.6 ps, 68.0%; each passes its 19 checks at sign-off.
Baseline: `lsu` kept from the run before the drop (+126.9 / +17.8 ps),
`lane_ft` +14.2 / +21.7 ps, 73.6%; `bank` +142.1 / +17.1 ps, 67.7%.

Die-top sign-off of the planner (`SIGNOFF_RUN=planner_drop`) fails timing
only on the same kinds of item as stack B's: compute hold on
`host_cmd_data[32]` -9.2 ps at FF (flat STA +15.3 ps), memory output setup
on `d2d_lsu3_rsp_flit[29]` -9.9 ps at SS (flat STA +39.5 ps), reset slew
249.7 ps and `u_bank3/clk` 122.4 ps, with `clk_core` at 4346.8 ohm against
the SPEF's 395.2 and `d2d_clk_mem` at 3484.0 against 316.7.

The baseline's compute die top was at its 13th router pass (1753 markers)
when last read; its die-top figures, the comparison and the baseline's
sign-off were not read before the machine was replaced. Stack A's drop
baseline was run again at 0af354f (run record "Stack A's planner checks and
drop baseline at 0af354f").

## Stack B after the drop (f117687)

Replay: 4273 signals kept, 0 moved, 204 added, 0 removed. Mating: 2257 of
2257 matched, `read_3dbx` 4514 compared and 0 differing; bump over pin 4473
of 4473.

| figure | planner (f117687) |
|---|---|
| bond ports failing, either die and corner | 0 of 1275 |
| compute internal setup (slow) / hold (fast), ps | +208.8 / +24.4 |
| memory internal setup (slow) / hold (fast), ps | +64.5 / +21.7 |
| routed clock check | pass, 2.6 ps to spare (`d2d_lsu1_cmd_credit`, 96 allowed, 93.4 routed) |
| die tops: router markers | 0, 0 |
| interface routed length, um | 126,894 |
| dies against their RTL, `CHECK_BITS=1` | both equal |

Blocks: planner `lsu` +11.3 / +12.1 ps, 71.8%; `lane_ft` +9.7 / +13.1 ps,
74.8%; `bank` +13.2 / +5.0 ps, 68.9%; each passes its 19 checks at
sign-off. Baseline: `lsu` kept (+91.7 / +13.6 ps), `lane_ft` -2.2 / +13.9
ps (misses setup in its own report), `bank` +89.2 / +11.0 ps.

The memory die's worst internal path runs from `u_bank4/_24295_` to the
`wd_in[19]` pin of a store SRAM (`g_store[0]`): a write-data select with a
high fanout, driven through 12 buffers that zig-zag across the 71.7 um bank,
into an SRAM whose clock comes 42 ps before its registers'. Before the drop
the same die read +323.2 ps.

Die-top sign-off of the planner fails timing on the same kinds of item:
compute hold on `host_cmd_data[32]` -25.7 ps at FF (96 of 800 endpoints),
memory output setup on `d2d_lsu4_rsp_flit[0]` -30.8 ps at SS (flat STA +31.8
ps), reset slew 319.5 ps, `u_bank4/clk` 180.8 ps, with `clk_core` at 4961.2
ohm against 451.0 and `d2d_clk_mem` at 4492.2 against 408.4.

The baseline's memory die top routed with 7 router markers. Its compute die
top took about 12 minutes a router pass beside the other runs and was at
its 7th pass when last read, and a memory-only flat STA of the baseline had
been started; neither result was read before the machine was replaced. So
stack B after the drop has no baseline die figures.
