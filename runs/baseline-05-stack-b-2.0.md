# Stack B's baseline with the 2.0 block flow

Stack B's planner run of f0aeef6 (run record "Fifth run of stack B, and
stack B after the drop again") had been judged against the baseline of
c1a625d, whose block flow had neither the hold trim nor the port buffers at
far pins. This run rebuilds stack B's baseline before the drop with the
block flow of f0aeef6 and its lane at four clock uncertainties, so that the
comparison is made between the same flows.

## Launch

In a clean clone of 894126e with an empty build folder (linked under
/var/cache). 894126e has the planner, block flow and die flow of f0aeef6
apart from stack A's planner uncertainty; the other commits between change
the die equivalence planter, make targets and documents.

    nice make release-baseline-b RELEASE_BASELINE_CORES=3
    nice make noise-b NOISE_CORES=2

`release-status-b.txt`: `baseline-b 0`, `sta-b 0`, `clock-check-b 0`,
`length-b 0`, `check-driven-b 0`. The blocks took 30 to 61 minutes; the
compute die top stopped after the 20 detailed routing passes that stack B's
baseline allows and ended at 19:04, 2 h 48 min after the start, beside
stack A's baseline and both flows' rerun noise of stack A. The four lanes
of `make noise-b` ran from 17:51 to 19:20; their pins equalled the
reference's. `make noise-memory-b` was started on this baseline and
stopped by hand in detailed routing to free the machine, because the
planner's memory die is ahead of this baseline's reference run, so the
bank's spread could not change that verdict.

## Figures

| item | baseline (c1a625d) | baseline, this run | planner (f0aeef6) |
|---|---|---|---|
| bond ports failing, compute slow / fast | 265 / 4 | 265 / 4 (setup -599.2 / -53.8 ps) | 0 / 0 of 1190 |
| bond ports failing, memory slow / fast | 0 / 0 | 0 / 0 | 0 / 0 |
| internal setup WNS, compute / memory slow | +248.8 / +342.4 | +251.8 / +344.0 | +211.1 / +349.2 |
| internal hold WNS, compute / memory fast | +18.1 / +16.6 | +20.9 / +19.4 | +18.1 / +20.1 |
| every internal TNS | 0 | 0 | 0 |
| die tops: unrouted, DRC | 0, 108 and 7 | 0, 108 (compute, 20 passes) and 7 (memory) | 0, 0 |
| pins over 120 ps slew at die level, compute slow / fast, memory slow | | 1687 / 151, 48 | |
| routed clock check (1190 transfers) | pass, 2.1 ps to spare | pass, 1.4 ps to spare (`d2d_lsu2_cmd_valid`, 96 allowed, 94.6 routed) | pass, 5.5 ps to spare |
| undriven partition inputs | 0 | 0 | 0 |
| interface length | 309,907 um | 309,316 um (compute 239,887.2, memory 69,428.8) | 110,925 um, 64.1% below this run's |

Blocks of the baseline, own final report (setup slow / hold fast): `lsu`
+132.2 / +14.9 ps, `lane_ft` +5.4 / +15.0, `bank` +154.8 / +12.7.

## Rerun noise of the compute die

```
# die figure (ps) reference u8 u9 u11 u12 spread
compute internal_setup_wns_ps 251.8 249.4 249.9 250.8 249.3 2.5
compute internal_setup_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
compute internal_hold_wns_ps 20.9 20.7 20.8 21.0 20.5 0.5
compute internal_hold_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
```

## Reading

Judged against the lowest of the baseline's five runs, stack B's compute
die misses the internal bar on setup by 38.2 ps (+211.1 against +249.3 ps)
and on hold by 2.4 ps (+18.1 against +20.5 ps). The hold miss is new: the
c1a625d baseline read the same +18.1 ps. The memory die is ahead of the
baseline's reference run on setup (+349.2 against +344.0 ps) and hold
(+20.1 against +19.4 ps), so it meets the bar whatever the bank's spread.
The length bar is met (64.1% below), and the planner's die tops have no DRC
marker where the baseline's compute die top keeps 108.

The planner's figures are of one run at f0aeef6; its lane was not rebuilt at
other uncertainties on stack B. Its fourth run (fd36ac7, block flow before
the hold trim) read +240.8 ps on the compute die.
