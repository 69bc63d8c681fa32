# Stack A's baseline with the 2.0 block flow, and both flows' rerun noise

Stack A before the drop had been judged at 8a1f18a against release 1.3's
baseline (5518ed9), whose block flow had neither the hold trim nor the port
buffers at far pins, so that comparison crossed a block flow change. This
run rebuilds the baseline with the block flow of 8a1f18a, and rebuilds each
flow's lane at four clock uncertainties, so that the planner's run of
8a1f18a (run record "Stack A before the drop with the 2.0 planner") is
judged against a baseline of the same flows.

## Launch

In a clean clone of 894126e with an empty build folder (linked under
/var/cache). 894126e has the planner, block flow and die flow of 8a1f18a;
the commits between change the die equivalence planter, make targets and
documents.

    nice make release-baseline-a RELEASE_BASELINE_CORES=2
    nice make noise-a NOISE_CORES=2
    nice make noise STACK=stack_a NOISE_MASTERS=bank NOISE_DIES=memory NOISE_CORES=2

The last is the command that `make noise-memory-a` now runs. In the
8a1f18a clone of `make planner-a` (the planner's reference run):

    nice make noise-planner-a NOISE_CORES=2

`release-status.txt`: `baseline-a 0`, `sta-a 0`, `clock-check-a 0`,
`length-a 0`, `check-driven-a 0`. The baseline's blocks took 39 to 52
minutes, its compute die top routed clean in 15 passes and ended at 18:24,
2 h 8 min after the start. The planner's four lanes ran from 16:19 to
17:49 beside the two baselines; two of them were stopped for 15 minutes in
detailed routing when the machine's memory filled. The baseline's four lanes
ran from 18:04 to 19:31, two of them stopped for about 20 minutes the same
way. At every uncertainty the planner's change list equalled the
reference's, and every rebuilt lane's pins equalled its reference's
(`same_pins.py`).

## Baseline figures

| item | baseline, release 1.3 (5518ed9) | baseline, this run | planner (8a1f18a) |
|---|---|---|---|
| bond ports failing, compute slow / fast | 177 / 2 | 179 / 2 (setup -565.1 / -54.3 ps) | 0 / 0 of 952 |
| bond ports failing, memory slow / fast | 0 / 0 | 0 / 0 | 0 / 0 |
| internal setup WNS, compute / memory slow | +240.9 / +360.6 | +236.6 / +362.2 | +229.3 / +361.1 |
| internal hold WNS, compute / memory fast | +22.2 / +25.9 | +22.1 / +24.1 | +21.3 / +24.6 |
| every internal TNS | 0 | 0 | 0 |
| die tops: unrouted, DRC, antenna | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| pins over 120 ps slew at die level, compute slow / fast, memory slow | 1119 / 101, 42 | 1103 / 101, 42 | 8 / 4, 0 |
| routed clock check (952 transfers) | pass, 6.1 ps to spare | pass, 6.4 ps to spare (`d2d_lane2_rd_valid`, 97 allowed, 90.6 routed) | pass, 9.0 ps to spare |
| undriven partition inputs | 0 | 0 | 0 |
| interface length | 235,043 um | 235,164 um (compute 180,446.4, memory 54,718.3) | 85,190.8 um, 63.8% below this run's |

Blocks of the baseline, own final report (setup slow / hold fast): `lsu`
+142.9 / +14.3 ps, `lane_ft` +12.1 / +14.8, `bank` +146.0 / +15.7.

## Rerun noise of the compute die

Internal setup WNS at the slow corner and hold WNS at the fast corner (ps),
the lane rebuilt at 8, 9, 11 and 12 ps of uncertainty:

```
# die figure (ps) reference u8 u9 u11 u12 spread
baseline compute internal_setup_wns_ps 236.6 253.9 254.6 233.7 235.3 20.9
baseline compute internal_hold_wns_ps 22.1 23.4 23.3 22.6 22.3 1.3
planner  compute internal_setup_wns_ps 229.3 209.6 227.7 225.7 226.5 19.7
planner  compute internal_hold_wns_ps 21.3 24.2 24.2 24.3 22.6 3.0
```

Every internal TNS is 0. Every worst path of both flows is a lane's
register-file read through the multiplier into a product register
(`u_lane0`, element 0 or 3).

## Reading

The bar asks that the planner's internal WNS be no worse than the
baseline's beyond its rerun noise. Read as the lowest of the baseline's five
runs, which is how this release judges it, the compute die misses it on
setup by 4.4 ps (+229.3 against +233.7 ps) and on hold by 0.8 ps (+21.3
against +22.1 ps). Against the reference run and the spread, the reading
release 1.3 used, the setup gap (7.3 ps) lies inside the 20.9 ps spread.

The planner's five lanes now spread over 19.7 ps, against 3.6 ps at
5518ed9, and every one of them still lies below every baseline run on
setup: the means are 223.8 and 242.8 ps, 19.0 ps apart, as at 5518ed9
(19.2 ps). The steady cost of the planner's lane is therefore still there
with the 2.0 block flow. Hold overlaps: the planner's runs give 21.3 to
24.3 ps, the baseline's 22.1 to 23.4 ps, and only the planner's reference
run lies below the baseline's lowest.

## Rerun noise of the memory die

The baseline's `bank` rebuilt at the same four uncertainties (19:17 to
20:10, two cores each), the memory die timed flat each time:

```
# die figure (ps) reference u8 u9 u11 u12 spread
memory internal_setup_wns_ps 362.2 384.7 357.5 420.1 420.1 62.6
memory internal_setup_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
memory internal_hold_wns_ps 24.1 25.8 24.4 22.9 22.9 2.9
memory internal_hold_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
```

The planner's memory die (+361.1 / +24.6 ps) lies above the lowest of
these runs on setup (357.5) and on hold (22.9): met. The bank's spread
before the drop, 62.6 ps, is the largest measured on any die; the u11 and
u12 rebuilds gave the same figure.
