# Release 1.3 run of stack A

Release 1.2 left two misses that come from the flow rather than the plan.
The planner's `lane_ft` missed setup by 4.1 ps on a short pass-through that
held three cells (port buffer, `u_ft_37`, port buffer) in a 57 ps window, and
the routed clock check missed by 0.2 ps because the tree insertion figures of
`clock_trees.json` were still those of the 1920 nm blocks. Release 1.3 goes
after both:

- The block flow removes a `u_ft_N` that stands between two port buffers, so
  a pass-through between two ports has two cells and the wire between them.
- `make tree-figures` measures each master's tree insertion and root ramp on
  a run's routed blocks. On the 2880 nm baseline blocks of a6fe9e2 it gave
  the figures below. They were not put into `clock_trees.json`: the bank
  came out 14.6 ps earlier than the 1920 nm figure, while the routed planner
  banks of releases 1.1 and 1.2 had come within 6 ps of it, so the baseline's
  blocks are no guide to the planner's. What did miss was the lanes, 12 to
  18 ps early in both planner runs, against an uncertainty of 10 ps. The
  uncertainty is now 20 ps, which widens every transfer's skew allowance by
  10 ps, and the specification's tables were recomputed.

| master | 1920 nm figure, slow / fast (ps) | 2880 nm baseline block of a6fe9e2 |
|---|---|---|
| `lsu` | 155.2 / 100.9 | 161.4 / 106.3 |
| `lane` (`lane_ft`) | 142.2 / 92.5 | 143.6 / 93.8 |
| `bank` | 155.3 / 101.2 | 140.7 / 93.5 |

The root ramp came out within 0.9 ps of the file's table at every point.

## Launches

| commit | stopped at | cause | fix |
|---|---|---|---|
| 4cd8008 (`make baseline-a` in the build cache, to measure the trees) | stopped by hand after global placement | `remove_buffers [get_cells $between]` passes one nested list; it found no cell (STA-0349) and removed every buffer of the `lane_ft` (RSZ-0026, 4198 buffers). The test case had only one such buffer, where the call works | buffers passed one by one (a1dd049), and a second pass-through row in the test case, which the broken call fails on nine checks |
| a1dd049 | stopped by hand after global placement | `remove_buffers` with the 302 names still removed 2495 cells | the two port buffers joined by odb edits, with a count of removed cells that must equal the feedthrough buffers (the next commit) |
