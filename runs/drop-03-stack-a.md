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
