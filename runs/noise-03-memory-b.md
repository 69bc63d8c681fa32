# Rerun noise of stack B's memory die

Stack B's baseline noise runs so far rebuilt only the lane, so they said
nothing of the memory die, where the fd36ac7 planner run was 1.9 ps behind
the c1a625d baseline on internal setup (+340.5 against +342.4 ps). We
rebuilt the baseline's `bank` at 8, 9, 11 and 12 ps of clock uncertainty in
the c1a625d clone of the baseline (the target then written by hand as
`make noise-b NOISE_MASTERS=bank NOISE_DIES=memory NOISE_CORES=2`, now `make
noise-memory-b`), with the die tops and every other block of the baseline
kept, and timed the memory die flat at both corners each time.

```
# die figure (ps) reference u8 u9 u11 u12 spread
memory internal_setup_wns_ps 342.4 364.5 365.1 335.0 331.8 33.3
memory internal_setup_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
memory internal_hold_wns_ps 16.6 22.2 21.7 17.6 20.7 5.6
memory internal_hold_tns_ps 0.0 0.0 0.0 0.0 0.0 0.0
```

Every worst path is a register of `u_bank4` into one of its SRAMs
(`lane_ready_q` to `g_store[3]` at 12 ps, `u_wb_queue.rd_ptr[0]` to
`g_store[2]` in the reference). The five runs spread over 33.3 ps, so the
planner's +340.5 ps lies inside them, and the memory die meets the internal
bar on stack B. The lane's spread on the compute die is 2.5 ps, a thirteenth
of the bank's, for reasons we did not look into.

The four runs each had two cores, beside the stack B drop baseline and the
planner runs. The same target was first run
with the lane's folders of `make noise-b` still in place, which it would
have written over, so those were moved aside by hand before it started;
the target now names its folders after the rebuilt master.
