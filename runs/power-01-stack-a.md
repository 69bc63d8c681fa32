# Power of stack A at full traffic

This is the first measured power of the stack. It ran on the routed blocks
and die-top netlists of the stack A baseline (`build/die/stack_a/baseline`,
read from its cache copy), from commit 646b59e, with

    make power-a RUN=<baseline run folder>

in 20 minutes 9 seconds on three cores, 11 minutes 19 seconds of which was
the Verilator build. The output is in `build/power/stack_a_baseline`. The
method is described in "Power from testbench activity". In short, the stack
testbench runs on the gate-level netlists at full rate, Verilator writes a
SAIF, and OpenSTA gives the power of each partition copy at the typical, slow
and fast corners with the block's SPEF. We simulated the routed netlists
rather than propagating RTL activity, so that every cell pin, the clock tree
and the repair buffers included, has its own toggle count and none is left to
OpenSTA's estimate.

## Failed attempts

The first gate-level run failed 2840 checks. Two causes were mixed in it.

The first failures came at the first clock edge, with links driven while both
resets were asserted. Verilator has two states, so a reset that is low from
time zero never makes an edge, and no asynchronous-reset flop was reset. The
simulated copy of `stack.sv` now holds both die resets high for the first
picosecond.

With that fixed the data errors stayed exactly where they were, starting 43
cycles into the traffic window with ERROR responses and words that had extra
ones in them. The platform's fakeram model ORs the write data into the stored
word. The RTL wrapper `sram_1rw` clears the word before every write in
simulation, but the netlists have no wrapper, so the flow now simulates a
copy of the model that writes the word alone. The directed part of the test
writes each SRAM word at most once, which is likely why it had passed.

The third run passed the testbench, but the summary refused it:

    power_summary: .../bank/typical/mixed/u_bank0.annotation.txt: 32482 of 45096 pins not annotated from the SAIF

Most cells are named `_NNNNN_`, and Verilator leaves names that begin with an
underscore out of its traces unless given `--trace-underscore`. Those pins
had fallen back to OpenSTA's propagated activity without any warning.

| attempt | testbench checks failed | pins of `u_bank0` from the SAIF |
|---|---|---|
| platform fakeram, no reset edge | 2840 | not run |
| platform fakeram, reset edge | 2837 | not run |
| fakeram copy, reset edge | 0 | 12,614 of 45,096 |
| `--trace-underscore` | 0 | 45,096 of 45,096 |

One more fault showed up while checking that refusal. The OpenSTA session
reads the SAIF of every copy in turn, and the pins annotated for one copy
stayed annotated for the next, so from the second copy on the annotation
report also counted pins that the copy's own SAIF did not set. The session now
clears the cell pins before each SAIF. A bank SAIF cut to 40% of its cells and
read after a full one is now refused:

    power_summary: .../bank/typical/mixed/u_bank1.annotation.txt: 25225 of 45096 pins not annotated from the SAIF

The OpenSTA step was then repeated at commit b8fa07c (2 minutes 8 seconds)
and gave the same `power.tsv` to the last digit.

## Run

Both traffic windows gave the same counts as a run of the RTL testbench by
hand in the same mode and at the same clock:

    mixed: power window from 1103125 ps to 11100625 ps: 7998 cycles, 3999 commands, 3986 responses
    mixed: 8284 passed, 0 failed
    ops: power window from 1103125 ps to 11100625 ps: 7998 cycles, 3999 commands, 3982 responses
    ops: 8280 passed, 0 failed

Every cell pin of every copy was annotated from the SAIF (45,096 pins a bank,
81,825 a lane, 64,670 for the `lsu`, none left to propagation). The command
rate is the `lsu` host queue's limit of one command every two cycles. In the
mixed window `cmd_valid` toggled 1933 to 2096 times at each bank and
`rd_valid` 848 to 950 times at each lane, and in the OP window `rd_valid`
toggled 1936 to 2051 times at each lane.

## Results

The busiest copy of each master over a 76.8 um tile (0.00590 mm2):

| master | copy, traffic | corner | internal (mW) | switching (mW) | leakage (mW) | total (mW) | SRAM share | W/mm2 | vectorless W/mm2 |
|---|---|---|---|---|---|---|---|---|---|
| `lsu` | `u_lsu`, mixed | typical | 14.17 | 2.00 | 0.54 | 16.70 | 55% | 2.83 | 3.98 |
| `lsu` | `u_lsu`, mixed | slow | 13.26 | 1.54 | 0.69 | 15.49 | 59% | 2.63 | 3.56 |
| `lsu` | `u_lsu`, mixed | fast | 16.05 | 2.60 | 0.53 | 19.18 | 48% | 3.25 | 4.76 |
| `bank` | `u_bank1`, OP | typical | 12.24 | 1.15 | 0.54 | 13.93 | 66% | 2.36 | 3.16 |
| `bank` | `u_bank1`, OP | slow | 11.63 | 0.89 | 0.71 | 13.23 | 69% | 2.24 | 2.91 |
| `bank` | `u_bank1`, OP | fast | 13.48 | 1.50 | 0.53 | 15.50 | 59% | 2.63 | 3.69 |
| `lane_ft` | `u_lane3`, OP | typical | 6.64 | 1.24 | 0.36 | 8.23 | 56% | 1.40 | 7.05 |
| `lane_ft` | `u_lane3`, OP | slow | 6.31 | 0.95 | 0.90 | 8.16 | 56% | 1.38 | 6.25 |
| `lane_ft` | `u_lane3`, OP | fast | 7.42 | 1.63 | 0.32 | 9.37 | 49% | 1.59 | 9.13 |

The copies of one master are within 1% of each other in the mixed window. In
the OP window the lanes spread from 1.29 to 1.40 W/mm2. OP alone adds 1% to a bank and 7% to the busiest lane, and
leaves the `lsu` unchanged. `summary.txt` and `power.tsv` hold every copy.

The fakeram macros have a Liberty power model, but not a characterized one.
It charges 1.345 pJ on every rising and falling clock edge without a `when`
condition, so a macro draws about 2.15 mW at 800 MHz whether it is accessed
or not, plus 129 uW of leakage. That is more than half of every master's
power here. Without the macros the logic draws 1.28 W/mm2 in the `lsu`,
0.81 in a bank and 0.62 in a lane.

The vectorless figure (every input at 0.2 transitions a cycle) is above the
measured one for every master, and five times it for the lane, where the
propagated activity of the multiplier saturates.

## Design figure

The specification now designs the grids for 3.6 W/mm2 a die, the `lsu`'s 2.83
W/mm2 with 27% margin (15% for the fast corner, 10% allowed for glitches).
The estimates of "Supply pattern and IR drop" scale with it:

| level | share (mV) | estimate at 1 W/mm2 (mV) | estimate at 3.6 W/mm2 (mV) |
|---|---|---|---|
| compute die grid | 10 | 9.0 | 32.4 |
| bond | 1 | 0.04 | 0.15 |
| memory die grid | 4 | 0.15 | 0.55 |

The compute die grid estimate misses its share at the new figure, and would
also miss it at the measured power without any margin (16.9 mV over a lane
and its bank, 12.7 mV over the `lsu`).

## Not run or not checked

* The cell models have no delay, so glitch power is not in any figure. The
  10% in the margin is an allowance, not a measurement.
* Only the baseline of stack A was run. The planner's blocks, stack B and the
  netlist with check bits were not.
* The die tops' own cells (bump cells and the die-top clock wiring) are not
  counted, only the partitions.
* The responses still outstanding when the window closes (13 and 17) are not
  checked, because the run ends with the window.
* The fast corner reads both SIMPLE RVT FF libraries of the platform
  (211120 and 250407), as the flat STA does.
* The drop analysis (`make ir`) still loads the partitions at 1 W/mm2 for its
  design-figure runs. It was not rerun at 3.6 W/mm2.
