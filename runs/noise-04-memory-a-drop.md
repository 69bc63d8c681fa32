# Rerun noise of stack A's memory die after the drop

`make release-drop-a` at 8a1f18a (run record "Stack A after the drop with
the hold trim, and its clock uncertainty") put the planner's memory die
64.3 ps behind the drop baseline on internal setup (+348.7 against +413.0
ps). Stack B's bank had spread its figure over 33.3 ps in five runs (run
record "Rerun noise of stack B's memory die"), so the drop baseline's bank
of stack A was rebuilt the same way to judge that gap.

## Launch

In the same clone, after the release target, with the check bits on and
the drop baseline as the reference:

    make noise STACK=stack_a NOISE_MASTERS=bank NOISE_DIES=memory CHECK_BITS=1 \
      NOISE_CORES=2 NOISE_REF=$PWD/build/die/stack_a/baseline_drop

The four rebuilds (`bank` at 8, 9, 11 and 12 ps of clock uncertainty) ran
side by side, two cores each, beside the drop release's block sign-off and
the stack B drop baseline's die tops, from 14:11 to 14:58. Every rebuilt
`bank`'s pins equalled the reference's (`same_pins.py`), so the reference's
routed die tops and other blocks were used and the memory die was timed
flat at both corners each time. The command is now `make
noise-memory-drop-a`, whose folders end in `_drop`.

## Results

```
# die figure (ps) reference u8 u9 u11 u12 spread
memory internal_setup_wns_ps 413.0 393.0 410.7 370.0 370.8 43.0
memory internal_setup_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
memory internal_hold_wns_ps 25.9 25.3 26.0 23.4 23.3 2.7
memory internal_hold_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
```

## Reading

The baseline's five runs spread over 43.0 ps (370.0 to 413.0 ps). The
planner's +348.7 ps lies 21.3 ps below the lowest of them, so the memory
die misses the internal setup bar after the drop on stack A. Its internal
hold, +24.7 ps, lies inside the baseline's 23.3 to 26.0 ps: met.

Every worst path, in both flows, is a `u_bank3` register into the write
data or address of a store SRAM through a net that fans out to all four
stores (`_13710_`, an AO221, then three or four repair buffers). In the
planner's reference run the path starts at the write queue's read pointer
and passes the check-bit encoder's XOR gates; its launching register is
clocked 209.1 ps after the edge and the SRAM 179.9 ps, 29.2 ps of negative
skew, against 196.3 and 185.5 ps (10.8 ps) in the baseline's. So about
18 ps of the 64.3 ps gap is the bank tree's skew between its registers and
its SRAMs, and the rest lies in the data path (58.7 ps more arrival). The
tree builder puts the SRAMs on their own macro tree, which the block flow
does not balance against the registers; no change for it was built or run.
With the baseline's 10.8 ps of skew the planner's path would read about
+367.1 ps (348.7 + 29.2 - 10.8), still 2.9 ps under the baseline's lowest
run, so balancing the tree alone would not meet the bar.
