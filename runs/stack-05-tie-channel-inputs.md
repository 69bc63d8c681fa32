# Tie outputs on unused channel inputs

The lane wrapper is one master for every lane copy, and it carries the
channels of the longest LSU link. A copy that does not lie on a link's path
used to leave that channel unconnected at the die top. Its inputs then float
in silicon, because every channel input drives a gate inside the block: the
pass-through `BUFx2` in the planner's wrapper, and a port or hold buffer that
the block flow adds in the baseline's (`hold3700` on `west3_fwd[5]` of the
baseline's `lane_ft`).

We wrote `flow/stack/check_driven.py` to find them. `make check-driven` writes
each routed die top as Verilog and checks every input pin of every partition
against the hardened masters' LEFs. On the two full-size stack A runs, the
planner's run of commit 32a75c9 (`build/stack/stack_a_edge`) and the
baseline's (`build/die/stack_a/baseline`, die tops routed again at 3e292e3),
it fails with the same counts:

```
check_driven: compute_die: 2559 instances, 1857 input pins, 456 undriven, 0 on a constant, 0 nets with several drivers
  by instance: u_lane1 76, u_lane2 152, u_lane3 228
  undriven u_lane1/ft_bank_cmd_credit_e2[0] (net _NC1)
  undriven u_lane1/ft_bank_cmd_flit_w3[34] (net _NC38)
check_driven: memory_die: 2558 instances, 444 input pins, 0 undriven, 0 on a constant, 0 nets with several drivers
```

The baseline lists `u_lane1/east2_ret[37]` and so on in the same places. Lane
0 uses every channel, and each further lane leaves one more forward and one
more return channel of 38 bits unused.

## Fix

Every channel input bus that some copy leaves unused now has a tie-low output
of the same width beside it (`ft_bank_cmd_flit_w3_tie`, `west3_fwd_tie`). In
the copies that leave the input unused, the die top joins each input bit to
its tie bit with a net of two pins. The planner drives each tie bit with its
own `TIELOx1_ASAP7_75t_R` and puts the tie pin two M7 tracks further from the
edge than the channel pin, at the same height. The baseline assigns `'0` to
the tie output and moves each tie pin to the M7 track 128 nm east of its
channel pin.

The first baseline lane hardened this way had 16 of its 32 tie pins away from
their channel pins. The tie pins were moved right after `place_pins` in the
skip-IO step, but the stock IO placement step places the channel pins once
more (`west1_fwd[9]` went from (14.400, 19.920) to (16.320, 12.240), while its
tie stayed at (14.528, 19.920)). The move now runs again before global
placement (commit 2f70f54), and the lane hardened again has all 32 beside
their pins.

## Stack CI

The planner's chain ran as `make ci-stack` at commit e90d270 (folder
`build/stack/stack_ci`, 4 cores, only `lane_ft` hardened again). The
baseline ran as `make baseline STACK=stack_ci` at e90d270 for the `lsu` and
`bank`, which have no tie ports and so place their pins the same way at both
commits, and its `lane_ft` was
hardened again at 2f70f54 with the baseline's settings, followed by `make
die-tops` and `make check-driven` (folder `build/die/stack_ci/baseline`).
Before the change the CI chain routed no die top, so the counts before come
from the die-top netlists of the plans, checked with the wrappers' Verilog.

| figure | planner before | planner after | baseline before | baseline after |
|---|---|---|---|---|
| undriven inputs, compute die | 32 (lane 1) | 0 of 275 | 32 (lane 1) | 0 of 275 |
| undriven inputs, memory die | 0 | 0 of 62 | 0 | 0 of 62 |
| tie nets | none | 32, two pins and 135 nm of wire each | none | 32, two pins and 135 nm each |
| compute die top, unrouted nets / DRC | not routed | 0 / 0 | not routed | 0 / 0 |
| compute die top, violations by iteration | | 308, 120, 119, 0 | | 365, 113, 65, 16, 16, 0 |
| memory die top, unrouted nets / DRC | not routed | 0 / 0 | not routed | 0 / 0 |
| pin checks on the routed blocks | 681 | 713 | | |
| `lane_ft` worst setup slack (ps) | | +12.2 | | +168.7 |

The lanes hardened without ties were not kept, so their slack is not
compared. In both routed lanes each of the 32 tie ports is driven by a tie
cell of its own. In the baseline this comes from the flow's tie repair,
because synthesis maps the tie outputs to one tie cell with a buffer per bit.

```
die-tops-clean: compute: unrouted_nets 0 drc_violations 0
die-tops-clean: memory: unrouted_nets 0 drc_violations 0
driven-inputs: check_driven: compute_die: 281 instances, 275 input pins, 0 undriven, 0 on a constant, 0 nets with several drivers
19 passed, 0 failed
```

`make equiv` found both dies of both CI runs equal to their RTL and refused
its four planted faults each time, with the tie outputs read as constants:

```
wrapper  lane_ft: core lane, 64 pass-through nets taken as wires, 32 tied port bits taken as constants
die_equiv: compute_die: EQUAL
```

The chain now also refuses `tests/cases/driven/open_channel.v` (two open
inputs, one input on a constant and a net with two drivers). The route summary
check was shown failing by hand on a summary with 3 DRC violations and on a
missing one.

For stack A only the plans were checked. The planner, given the floorplan
exports of the 32a75c9 run, placed 228 tie pins on `lane_ft`, moved none of
its other 1312 pins and wrote a compute die-top netlist with 0 undriven of 1857
inputs. The baseline plan gave the same count, with its memory die-top
netlist unchanged.

## Not done

No full-size block or die top was hardened or routed with the tie outputs, so
it is not known whether the compute die top of stack A still converges with
456 extra jumpers, or how the lanes' timing moves. No `signoff` group and
no flat STA were run on the CI blocks.
