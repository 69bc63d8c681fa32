# Block flow: port budgets and the lsu slew failure

## Ports outside the plan

Until now the block flow gave every port outside the plan (the `lsu` host
ports, the resets) half a period each way with a minimum of 0, and flat STA
did the same at the die. These figures had no source. The bump plan now has a
`timing.package` block, and the planner and the baseline's `budget_sdc.py`
both write its figures into each master's budget SDC, for the package ports,
the reset and the clock pin. Flat STA reads the same block through
`port_budget.py`. The figures and their derivation are in the specification,
sections "Ports outside the plan" and "Package interface". They are assumed,
because the test stack has no package or host.

The first draft took a host whose outputs change no earlier than 80 ps after
its clock, which gave package inputs a minimum of +40 ps. Sign-off refused it, since its port bar takes no
input minimum above 0:

```
FAIL  sdc  11 of 12 items passed
  fail input_delay/func: host_cmd_data[0], host_cmd_data[100], host_cmd_data[101] and 112 more:
  [0.04, 0.3] ns against the mean clock arrival at SS (min at most 0, max at least 0.05)
```

With a 40 ps host, our own flop's fastest clock to output rounded down, the
minimum is 0 and the same run passes. We read the stack A exports of the
4603d8a run with the new bump plan (`build/trace/plan_a`) and ran sign-off's
`sdc`, `constrained` and `exceptions` checks on that run's routed `lsu` with
the new `lsu.budget.sdc`:

```
PASS  exceptions   3 of 3 items passed
PASS  constrained  12 of 12 items passed
        note: timed by set_max_delay alone, with no port budget: rst_n
PASS  sdc          12 of 12 items passed
figures: timed_endpoints=3870 exceptions=2 excepted_endpoints=4 max_delays_ns=1.25
```

The reset is now bounded by `set_max_delay -ignore_clock_latency 1250` with
no removal check. On the old `lsu`, whose `rst_n` carries six hold buffers
from the old budget, the recovery path to `u_reset.stage` has 800.2 ps of
slack, and no hold path starts at `rst_n`. The baseline's `budget_sdc.py`
writes the same lines as the planner: 388 for the `lsu` (191 host ports, the
reset and the clock), and the same reset and clock lines for `lane_ft` and
the `bank`.

To see what the figures cost, we built the tree and ran the post-tree repair
of the same `lsu` twice from its kept `3_place.odb` (`build/verify/cts_old`
and `cts_new`). Both used the 4603d8a plan's bond budgets, and the second
added the new lines for the ports outside the plan:

| budget of the ports outside the plan | hold endpoints after the tree | hold buffers |
|---|---|---|
| half a period, minimum 0 | 587 | 2061 |
| package block | 661 | 2282 |

The package figures cost 221 more hold buffers. The 76 host outputs now have
to hold 60 ps past the mean clock arrival, where they had to hold 0 ps
before, and the 115 host inputs keep their minimum of 0. Only the reset lost
its hold check, which had cost six buffers. The 2509 buffers of the first
planner run came from an older plan and flow and are not comparable.

## The lsu slew failure

Sign-off's electrical group failed on both full-size planner runs of the
`lsu`, read only from their kept databases into our own folders
(`build/signoff/stack_a-lsu` and `build/signoff/stack_a_edge-lsu`):

| run | pins over 120 ps | worst pin | driver | wire |
|---|---|---|---|---|
| 4603d8a | 2 | `place4349/A`, 138.1 ps | `mem_ready_q[1]` (DFFASRHQNx1, QN), one load | 9.4 fF, 29 um by 15 um |
| 32a75c9 | 5 | `output591/A`, 127.3 ps | `_17039_` (INVx1), two loads | 7.0 fF, 22 um by 14 um |

Each is a weak driver on one long net. The flow's own final report gives the
same pins and the same figures (138.07 ps), so the limit (120 ps in
`block.sdc` and in sign-off) and the corner (SS) are the same in both, and
the two extractions agree. The nets were repaired: `repair_design` after
global routing found 7 violations in the 4603d8a run and left the worst slew
slack at +0.4 ps. Nothing repairs slew after detailed routing, and the worst
net went from at most 120 ps on the global route estimate to 138.1 ps routed,
at least 15% slower. We now repair slew with a 20% margin (`SLEW_MARGIN = 20`
in `flow/block/config.mk`), so to 96 ps, which leaves room for 25%. The setting is in the block flow, so the
baseline and planner blocks both get it.

We checked it on the 4603d8a `lsu`, from its kept `4_cts.odb` through global
and detailed routing to the final report, on three cores in
`build/verify/stack_a/lsu` (53 minutes, 37 of them in detailed routing), and
ran sign-off's timing group on the result with that run's budget:

| figure | 4603d8a | margin 20% |
|---|---|---|
| slew violations found by repair after global routing | 7 | 17 |
| buffers inserted there, in nets | 12 in 7 | 26 in 15 |
| worst slew slack after global routing (ps) | +0.4 | +24.7 |
| worst slew slack at the final report (ps) | -18.1 | +16.5 |
| sign-off electrical | 2 pins over | pass, 10 of 10 |
| sign-off setup slack, SS (ps) | +2.9 | -0.03 |
| sign-off hold slack, FF (ps) | +3.9 | +4.6 |
| detailed route violations after iteration 0 | 5159 | 5234 |

```
PASS  electrical   10 of 10 items passed, 103 s
FAIL  slack        23 of 24 items passed, 103 s
        fail setup/func/SS: -3.1e-05 ns (at least 0), rsp_flit[129] to rsp_flit_q[129]$_DFF_P_/D; 1 of 3369 endpoints miss, by 3.1e-05 ns in all
```

The setup miss is on the path that was already the worst in 4603d8a
(`rsp_flit[129]`, +2.9 ps there). Its input budget leaves the `lsu` 260 ps,
and the path holds five hold buffers from the hold repairs after the tree and
after global routing. The slews along it stay under 25 ps, so the margin gave
repair no reason to touch it. We take the 3 ps as the spread of a second
routing, but we have not proved that.

## Tests and what was not run

`make d2dplan-test` (44 tests), `make plan-test` (165), `make spec-check`
(168 figures) and `make flow-block-test` (36) pass. The new checks were each
seen to fail on a bad input: the two refusals of a bump plan without a
package block or with a window turned round fail on a planner built without
those checks, `test_package.py` reports each of its five spoiled copies,
`spec-check` fails on a bump plan with another input minimum, and
`block.sdc` refuses a hold cut on `rd_valid` of the CI lane.

`make ci-stack` was not run, and no block was hardened from synthesis with
the new budgets or the slew margin. The lane and the bank were not rerouted
with the margin. Flat STA with the package figures ran once, on the routed
baseline compute die of stack A at the slow corner (`build/trace/sta`). It
gave the same summary as the recorded run (interface setup -482.1 ps, hold
-177.0 ps, internal setup +214.0 ps, hold +53.3 ps), as it should, because
its reports leave the package ports out. The fast corner, the memory die and
the planner's dies were not run.
