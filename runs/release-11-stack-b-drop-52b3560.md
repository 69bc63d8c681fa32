# Stack B after the drop: the drop baseline rebuilt and compared at 52b3560

Stack B's drop baseline had been built at f117687, but its blocks and
memory die top were lost with an earlier machine before its compute die
top finished, so no bar after the drop that needs the baseline had been
judged on stack B. This run builds the whole drop baseline again in one
clean clone of 52b3560 with an empty build folder for stack B (a link under
/var/cache). The commits since f117687 change documents, the die snapshot
script and make comments; none changes the block flow, the die flow, the
baseline's scripts or the test stack RTL, and the blocks below came out
with the figures of f117687.

## What was run

    make baseline-plan baseline-blocks STACK=stack_b CHECK_BITS=1 \
      RUN=build/die/stack_b/baseline_drop DIE_CORES=7
    make die-tops ... DIES=memory DIE_CORES=3 DIE_DROUTE_END_ITER=20
    make die-tops ... DIES=compute DIE_CORES=11 DIE_DROUTE_END_ITER=20
    make sta | clock-check | length | check-driven STACK=stack_b RUN=build/die/stack_b/baseline_drop
    make equiv STACK=stack_b RUN=build/die/stack_b/baseline_drop CHECK_BITS=1 DIES=memory (and DIES=compute)
    make signoff-blocks STACK=stack_b SIGNOFF_RUN=baseline_drop
    make noise-drop-b NOISE_CORES=2, then make sta DIES=compute on each rebuild and make noise-summary

These are the steps of `make drop-baseline-b` called one by one, so that
each die top could have its own thread count; with no stack B baseline
before the drop in the build folder, `drop-baseline-b` would have built
every block too. The 20-pass limit is the baseline's own
(`BASELINE_DIE_DROUTE_END_ITER` in the stack's flow settings).

`make planner-b STACK_PLAN_ONLY=1` and `make drop-planner-b NUM_CORES=5`
were started beside it to run the planner again. With five cores the chain
gives each block one router thread, and after 1 h 40 min the `lane_ft`
and `lsu` were in their second detailed routing pass, so the planner run was
stopped to leave the machine to the baseline. The planner's figures below
are those of `make release-drop-b` at f117687 (run record "Stack B's
baseline dies and both stacks after the drop at 2560 nm"); the same
replay at 03c139d on stack A gave figures equal to f117687's in every
respect (run record "Stack A after the drop: baseline die tops and the
comparison at 03c139d").

## Drop baseline blocks

Blocks (own final reports, setup at slow / hold at fast, instance
utilization), equal to f117687's: `lsu` +91.7 / +13.6 ps, 71.7%;
`lane_ft` -2.2 / +13.9 ps, 74.6% (misses setup in its own report);
`bank` +89.2 / +11.0 ps, 68.1%. The baseline blocks took 1 h 6 min on
seven threads each, side by side.

`make signoff-blocks STACK=stack_b SIGNOFF_RUN=baseline_drop`: the `lsu`
and the `bank` pass their 19 checks (power and ir open, no block bench);
the `lane_ft` fails `slack` on output setup, -2.2 ps from `west3_fwd[16]` to
`east2_fwd[16]` (4 of 460 endpoints), as in its own report. At the bank's
`rtl` check 918 of 7089 compare points rest on 20000 random cycles, not on
a proof; `make equiv-points` was not run on them. The checks ran beside
the die tops, and their `rtl` checks alone took 53 to 82 minutes.

## Drop baseline die tops

The memory die top stopped at the 20-pass limit with 7 router markers (the
same count as at f117687).

The compute die top's global routing took 31 minutes on eleven threads.
Its detailed router ran 5 to 15 minutes a pass beside the other runs,
about 3 h 30 min for its 20 passes, and stopped at the limit with 552 markers:

```
19164 14215 11121 9531 8859 8356 7992 7709 7595 7059 5875 4950 4324 3975 3266 2511 2281 7112 1123 658 552
unrouted_nets 0
drc_violations 552
antenna_violations 0
```

Stack A's drop baseline had 2910 after nine passes where this one has
7595.

## The comparison

The planner was not run again (see above), so `compare.py` was not run;
the table sets the baseline's reports of this run beside the planner's
figures of f117687 (setup at slow, hold at fast).

| figure | baseline (52b3560) | planner (f117687) |
|---|---|---|
| bond ports failing, compute slow / fast | 265 of 1275 (setup -544.7 ps) / 2 (setup -38.6 ps) | 0 / 0 |
| bond ports failing, memory | 0 / 0 | 0 / 0 |
| compute internal setup (slow) / hold (fast), ps | +206.2 / +20.0 | +208.8 / +24.4 |
| memory internal setup (slow) / hold (fast), ps | +261.5 / +18.8 | +64.5 / +21.7 |
| routed clock check | fails, 304 transfers, worst -16.2 ps (`d2d_lsu1_cmd_valid`, 94 allowed, 110.2 routed) | pass, 2.6 ps to spare |
| die-top router markers, compute / memory | 552 / 7 | 0 / 0 |
| interface routed length, um | 345,145 (compute 245,573.5, memory 99,571.2) | 126,894 (63.2% less) |
| dies against their RTL, `CHECK_BITS=1` | both equal, planted swap and drop refused | both equal |
| undriven partition inputs | 0 | not read |

The baseline's worst bond port is `d2d_lsu4_rsp_flit[24]` into the `lsu`
(-544.7 ps at slow). Its slow corner reports 1338 pins over the slew
limit on the compute die and 108 on the memory die.

## Memory die: internal setup

The memory die's worst internal setup path is the same path in both flows:
from `u_bank4/_24295_` (a write-data select register) to the `wd_in` pins
of a store SRAM (`g_store[0]`). The baseline reaches it through seven
buffers and eleven logic gates, 909.4 ps of data delay after a clock
arrival of 229.0 ps, with the SRAM's clock at 199.9 ps, and keeps +261.5 ps. The planner's run of f117687 reads +64.5 ps on it,
through 12 buffers that zig-zag across the 71.7 um bank, into an SRAM whose
clock comes 42 ps before its registers'. Before the drop the planner's
memory die read +323.2 ps. So the planner's memory die is 197.0 ps behind
the baseline's one run on setup: the internal bar is missed, by a margin
over four times the largest rerun spread of internal setup measured in
this project (43.0 ps, a bank of the earlier design at 80640 nm).
The memory hold is ahead (+21.7 against +18.8 ps). The rerun noise of the
bank (`make noise-memory-drop-b`) was not run.

## Rerun noise of the drop baseline's lane

`make noise-drop-b NOISE_CORES=2` rebuilt the drop baseline's lane at clock
uncertainties of 8, 9, 11 and 12 ps. Each rebuild has the reference's 1323
pins (`same_pins.py`); their own final reports read setup -2.2, +0.9,
-0.2 and -1.1 ps and hold +14.4, +14.2, +14.3 and +14.0 ps. The target's
flat STA step failed the first time, because the reference's compute die
top was still routing; once it was routed, `make sta DIES=compute` on each
rebuild and `make noise-summary` gave:

```
# die figure (ps) reference u8 u9 u11 u12 spread
compute internal_setup_wns_ps 206.2 203.5 202.2 207.0 204.5 4.8
compute internal_setup_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
compute internal_hold_wns_ps 20.0 20.5 20.2 20.4 20.1 0.5
compute internal_hold_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
```

The planner's compute die (+208.8 / +24.4 ps) lies above all five runs on
setup and on hold: the compute die meets the internal bar. The baseline's
worst setup path is lane 0's register file SRAM into a product register
of element 3, its worst hold path a result register into that SRAM.

## Die-top sign-off of the baseline

`make signoff-dies STACK=stack_b SIGNOFF_RUN=baseline_drop`: logic passes
on both dies; layout fails `routing` on both (the router markers above);
timing fails `slack` and `electrical` on the compute die and `electrical` on
the memory die. Their items were not analysed further.

## Picture

`img/stack_b_2560_drop_baseline_compute_die_wires.png`: the drop
baseline's routed compute die top with its M8 and M9 signal wires, from
`flow/die/snapshot.tcl` with `SNAPSHOT_WIRES=1`, reduced to 32 colours with
`magick -colors 32`. The planner's die tops of f117687 are gone, so it has
no partner picture.

## Not run

The planner's stack B drop run again (stopped, see above), and so
`compare.py`; the bank's undecided compare points at block sign-off
(`make equiv-points`); `make noise-memory-drop-b`; IR analysis of either drop run.
