# Stack A after the drop with the hold trim, and its clock uncertainty

## f0aeef6: the clock check fails by 0.0 ps

In a clean clone of f0aeef6, `make planner-a STACK_PLAN_ONLY=1` and then
`make drop-planner-a NUM_CORES=6` replayed stack A's plan after the drop
with the block flow of the hold trim and the port buffers at far pins (run
record "Hold buffers beyond the need"). Its blocks met setup and hold in
their own final reports, and its `bank` passed `signoff`:

| block | own report, setup slow / hold fast |
|---|---|
| `lsu` | +12.8 / +9.3 ps |
| `lane_ft` | +13.2 / +10.6 ps |
| `bank` | +16.9 / +9.5 ps |

The routed clock check of the die tops failed: worst margin -0.0 ps over
178 transfers, on `d2d_lane3_bank_ready` (99.0 ps routed against 99
allowed). The banks' clock arrived 8.8 to 11.0 ps after the floorplan
estimate at the slow corner (7.9 to 10.0 ps at fd36ac7), against an
uncertainty of 10 ps that was set from the f0b8701 dies' worst error of
8.7 ps. Stack B's planner had been set to 15 ps for the same reason (its
third run's 12.6 ps estimate error), so stack A's was set to 15 ps too
(f340e6b), and the specification's stack A skew and transfer tables were
derived again (`make spec-check`, 312 passed). The rest of this run's
checks, and the runs of f340e6b that followed it, were lost with the
machine they ran on before they were read.

## 8a1f18a: `make release-drop-a`

In a clean clone of 8a1f18a with an empty build folder (linked under
/var/cache), the plan before the drop and then the drop release:

    make planner-a STACK_PLAN_ONLY=1 NUM_CORES=6
    make release-drop-a RELEASE_PLANNER_CORES=6 RELEASE_BASELINE_CORES=3 NUM_CORES=6

beside `make planner-a` of stack A and the stack B drop baseline, each in a
clone of its own. 8a1f18a has the code of f340e6b (stack A's planner
uncertainty at 15 ps); the commits between change documents only. The same
two commands had run once at fd8bc77, on a machine that was replaced while
the baseline's compute die was routing; every planner figure read from that
run equals this one's.

`build/release-status-drop-a.txt`:

```
# stage exit_status, commit 8a1f18a
drop-planner-a 2
drop-baseline-a 2
drop-planner-a-compare 0
equiv-baseline 0
equiv-planner 0
signoff-baseline 0
signoff-planner 0
```

`drop-planner-a` exits 2 because its first comparison ran before the
baseline was done (24 of 25 stages passed, `baseline-compare` the one
failed); the second pass, `drop-planner-a-compare`, exits 0.
`drop-baseline-a` exits 2 because the baseline fails the routed clock check
(660 transfers over their single allowance, first `d2d_lane1_rd_valid`), as
the baseline has in every run; its STA, length and driven-input stages ran.

Replay: `kept_signals: 3645 kept, 0 moved, 160 added, 0 removed`.
Harden: 3916 s. Mating: 1802 of 1802 matched, `read_3dbx` 3604 compared
and 0 differing, `check_3dblox` 0 markers, bump over pin 3801 of 3801
before and after routing, and the three broken copies refused.

| item | baseline (8a1f18a) | planner (8a1f18a) |
|---|---|---|
| bond ports failing, compute slow / fast | 185 / 4 (setup -611.5 / -70.5 ps) | 0 / 0 of 1016 |
| bond ports failing, memory slow / fast | 0 / 0 | 0 / 0 |
| interface setup WNS, compute / memory slow | -611.5 / +142.5 | +100.1 / +36.0 |
| interface hold WNS, compute / memory fast | +29.7 / +29.5 | +30.7 / +20.0 |
| internal setup WNS, compute / memory slow | +242.1 / +413.0 | +241.5 / +348.7 |
| internal hold WNS, compute / memory fast | +17.9 / +25.9 | +19.8 / +24.7 |
| every internal TNS | 0 | 0 |
| pins over 120 ps slew at die level, compute slow / fast, memory slow / fast | 1158 / 117, 115 / 0 | 8 / 4, 0 / 0 |
| routed clock check (1016 transfers) | fails, 660 transfers over the allowance | pass, 7.9 ps to spare (`d2d_lane3_bank_ready`, 104 allowed, 96.1 routed) |
| die tops: unrouted, DRC, antenna | compute 0, 4, 0; memory 0, 0, 0 | 0, 0, 0 on both dies |
| undriven partition inputs | 0 | 0 |
| interface length | 250,263 um (compute 186,929, memory 63,333.9) | 82,862.1 um (compute 72,485.5, memory 10,376.6), 66.9% less |
| dies against their RTL, `CHECK_BITS=1` | both equal, 6 passed | both equal, 6 passed |

Routed clock arrival of the planner's banks, slow corner: 192.9 to 195.5 ps
against an estimate of 185.8 to 187.3 ps, inside the 15 ps uncertainty.

Blocks (final ORFS report setup slow / hold fast; `signoff` with timing,
layout, decks and logic in a fresh process, worst setup SS / hold FF):

| block | planner ORFS | planner sign-off | baseline ORFS | baseline sign-off |
|---|---|---|---|---|
| `lsu` | +15.5 / +10.6 | 19 passed, +13.7 / +11.4 | +142.9 / +14.3 | 19 passed, +141.0 / +15.4 |
| `lane_ft` | +9.6 / +11.5 | 19 passed, +9.6 / +11.5 | +14.4 / +14.1 | 19 passed, +14.4 / +14.1 |
| `bank` | +17.9 / +8.4 | 19 passed, +16.4 / +9.8 | +157.5 / +16.9 | 19 passed, +156.7 / +15.7 |

Power and ir stay open in every block (no block bench). The `lane_ft` slew
miss of fd36ac7 is gone: the block flow's buffer at a far port pin drives
that pass-through now.

The memory die's worst internal setup is a `u_bank3` path into one of its
store SRAMs in both flows (`u_wb_queue.rd_ptr[0]` to `g_store[2]` in the
planner's, `cmd_addr[3]` to `g_store[0]` in the baseline's), 64.3 ps lower
in the planner's.
