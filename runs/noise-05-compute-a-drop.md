# Rerun noise of stack A's compute die after the drop

`make release-drop-a` at 8a1f18a put the planner's compute die 0.6 ps
behind the drop baseline's one run on internal setup (+241.5 against +242.1
ps), and ahead on hold (+19.8 against +17.9 ps). Judged against the lowest
of the baseline's runs, that needs the drop baseline's lane rebuilt at the
four uncertainties.

## Launch

In the 8a1f18a clone of the release run, with the check bits on and the
drop baseline as the reference:

    make noise STACK=stack_a CHECK_BITS=1 NOISE_CORES=2 \
      NOISE_REF=$PWD/build/die/stack_a/baseline_drop

That commit names the folders `noise_u8` and so on; the same rebuild is now
`make noise-drop-a`, whose folders end in `_drop`. The four lanes (`lane_ft`
at 8, 9, 11 and 12 ps) ran side by side from 19:38 to 20:38, two cores
each, beside stack A's bank rebuilds and both baselines' block sign-off.
Each lane's pins equalled the reference's (`same_pins.py`), and the
compute die was timed flat at both corners each time with the reference's
die tops and other blocks.

## Results

```
# die figure (ps) reference u8 u9 u11 u12 spread
compute internal_setup_wns_ps 242.1 262.6 263.5 240.9 244.8 22.6
compute internal_setup_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
compute internal_hold_wns_ps 17.9 19.4 17.5 16.1 19.4 3.3
compute internal_hold_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
```

Every worst path is `u_lane3`'s register file into a product register of
element 3.

## Reading

The planner's +241.5 ps lies 0.6 ps above the lowest of the five runs
(240.9 ps), and its hold of +19.8 ps above the lowest (16.1 ps), so stack
A's compute die meets the internal bar after the drop, by 0.6 ps on setup.
The planner's lane after the drop was not rebuilt at other uncertainties.
