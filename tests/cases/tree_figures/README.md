# Tree figure cases

These inputs feed `flow/sta/tree_figures.py` in `tests/clock` (`make clock-test`). They stand in for what `make tree-figures` leaves in a run: the stack's `clock_trees.json`, the run's `plan/harden.txt`, and one `tree_insertion.tcl` log for each hardened block and corner in `logs/`. The numbers are picked by hand, and no OpenSTA run is involved.

The three masters `lsu`, `lane` and `bank` are hardened as `lsu`, `lane_ft` and `bank`. The ramp table is 0, 20, 40 and 80 ps. Its old `added_ps` and every `insertion_ps` in `clock_trees.json` are dummies that the generator must replace. `bank_slow.log` starts with an OpenSTA warning, as a real log can, because the flow keeps the tool's stderr in the log.

## Logged arrivals

Mean register arrival from the clock port (ps) at each ramp, with the arrival less the arrival at 0 ps in parentheses.

| block (registers) | corner | 0 ps | 20 ps | 40 ps | 80 ps |
|---|---|---|---|---|---|
| `lsu` (412) | slow | 150.0 | 154.8 (4.8) | 159.3 (9.3) | 165.8 (15.8) |
| `lane_ft` (388) | slow | 140.2 | 145.8 (5.6) | 150.0 (9.8) | 156.3 (16.1) |
| `bank` (301) | slow | 153.7 | 158.8 (5.1) | 162.7 (9.0) | 168.7 (15.0) |
| `lsu` (412) | fast | 98.4 | 101.3 (2.9) | 103.4 (5.0) | 106.5 (8.1) |
| `lane_ft` (388) | fast | 91.0 | 94.3 (3.3) | 96.6 (5.6) | 99.9 (8.9) |
| `bank` (301) | fast | 99.5 | 102.7 (3.2) | 104.8 (5.3) | 107.8 (8.3) |

## Expected figures

Each master's `insertion_ps` is its block's arrival at 0 ps.

| master | slow (ps) | fast (ps) |
|---|---|---|
| `lsu` | 150.0 | 98.4 |
| `lane` | 140.2 | 91.0 |
| `bank` | 153.7 | 99.5 |

`root_ramp.added_ps` at each ramp is the mean of the three added arrivals, rounded to 0.1 ps.

| ramp | slow (ps) | fast (ps) |
|---|---|---|
| 0 | 0.0 | 0.0 |
| 20 | (4.8 + 5.6 + 5.1) / 3 = 5.167, so 5.2 | (2.9 + 3.3 + 3.2) / 3 = 3.133, so 3.1 |
| 40 | (9.3 + 9.8 + 9.0) / 3 = 9.367, so 9.4 | (5.0 + 5.6 + 5.3) / 3 = 5.3 |
| 80 | (15.8 + 16.1 + 15.0) / 3 = 15.633, so 15.6 | (8.1 + 8.9 + 8.3) / 3 = 8.433, so 8.4 |

The added arrivals differ between blocks, so the median (5.1, 9.3, 15.8 slow), the largest or the first block would each give another table. Slow at 20 ps and 40 ps rounds up, so truncation would give 5.1 and 9.3, and fast at 20 ps rounds down. No mean lies near a half step of 0.1 ps.

Everything else in `clock_trees.json` must come through unchanged. The file's `source` and that of `root_ramp` must say where the new figures come from.

## Refusals

The tests copy this case and spoil one thing at a time. The generator must stop with an error and write no output when:

- `harden.txt` has no line for `bank`,
- `logs/bank_fast.log` is missing,
- `logs/bank_slow.log` names `lane_ft`, or the fast corner, in its lines,
- `logs/lane_ft_fast.log` has no line for the 40 ps ramp, `logs/lsu_slow.log` is empty, or the ramp table gains a 120 ps ramp that no log measured,
- `logs/bank_fast.log` reports 0 registers,
- the ramp table starts at 5 ps, with the logs measured at 5 ps too.
