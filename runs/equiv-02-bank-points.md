# The bank's two undecided equivalence points

`signoff`'s check `rtl` proved 6984 of the `bank`'s 6986 compare points
against its RTL and left two to random simulation, in all three stack A runs:

```
PASS  rtl          7 of 7 items passed, 54 s
        note: not a full proof: 2 of 6986 compare points rest on 20000 random cycles (g_store[2].u_ram.g_macro[0].g_256x32.u_ram/wd_in[21], g_store[1].u_ram.g_macro[0].g_256x32.u_ram/wd_in[21])
```

Both are now proved by `make equiv-points`, in the baseline, in the planner
run of 13:16 and in the edge-pin run of commit 32a75c9.

## Cause

The two points are bit 21 of the write data of the SRAMs of elements 1 and 2.
Bit 21 is the overall parity of the element's SECDED word, taken over its 16
data bits and 5 check bits and XORed with the error-injection flip of that
bit. The data come from the write-back queue or from the command packet,
chosen by `wb_grant`. Six of the data bits lie in three check bits each and
cancel, and the RTL and the netlist cancel them in different XOR trees. No
SRAM model, retiming, constant register, reset logic or hold buffer is
involved. The SRAM is a black box on both sides, and the point is its input.

We traced the cones of the final netlist back to registers by hand, from
Yosys's JSON of `build/signoff/edge-bank-logic/layout/final.v` (the edge run).
They are of the same kind for all four elements:

| element | cells | XOR2 and XNOR2 | registers | write-back queue bits | `signoff` |
|---|---|---|---|---|---|
| 0 | 516 | 172 | 285 | 80 | proved |
| 1 | 504 | 170 | 285 | 80 | undecided |
| 2 | 500 | 161 | 275 | 72 | undecided |
| 3 | 525 | 180 | 285 | 80 | proved |

Besides the queue, each cone holds the 128 bits of `pend_dst` and the 16 of
`pend_valid` (the hazard compare against `cmd_addr`), the packet bits of
`cmd_addr`, `cmd_flip0`, `cmd_flip1`, `cmd_kind` and the element's write data,
the queue counts and read pointer, `last_wb`, `pipe_valid`, `pipe_to_lane`,
`cmd_full` and the ready flops. In element 2 synthesis dropped two of the
cancelling bits, in element 1 none. We did not find why elements 0 and 3 were
decided within the limit.

As `signoff`'s source shows, the check proves each point by one step of
induction over the paired registers. ABC gets at most 100 and then 3000
conflicts a node, first in a sweep that merges equal internal nodes
(`&fraig -x`) and then in a SAT call for each output (`&sat`). Its last question (`rtl/abc.aig`) had 2310 inputs and 619
open outputs, and ABC left exactly two of them open (`rtl/abc.rest.aig`,
outputs 53 and 75). We solved those cones with ABC alone:

| output | cone | conflicts, question | conflicts, after the sweep | at 3000 conflicts |
|---|---|---|---|---|
| 53 | 285 inputs, 1115 AND gates | 22,923 | 22,923 | undecided |
| 75 | 285 inputs, 1142 AND gates | 18,027 | 5,765 (1072 AND gates) | undecided |

The files do not say which output is which element. Without the sweep, 572
of the 619 outputs need more than 3000 conflicts, so the sweep decides almost
all points, and for these two it merges little or nothing.

## Fix

`flow/equiv/decide_points.py` takes the check's folder and solves each output
that ABC left open with no conflict limit, in ABC and again in Yosys's `sat`.
It requires one open output for each `undecided` line of `points.txt`, and it
counts a point as proved only when both engines prove its output constant 0.
`make equiv-points` runs the check `rtl` alone and then the script. Run from
commit b1a2f34, with `POINTS_BLOCKS` set to the run's blocks in the main
build:

```
make equiv-points SIGNOFF_RUN=edge POINTS_BLOCKS=.../build/stack/stack_a_edge/blocks
signoff left 2 points undecided: macros g_store[2].u_ram.g_macro[0].g_256x32.u_ram/wd_in[21], macros g_store[1].u_ram.g_macro[0].g_256x32.u_ram/wd_in[21]
question abc.aig: 2310 inputs, 2211 outputs, 2 still open in abc.rest.aig (outputs 53, 75)
abc: output 53: proved (no conflict limit, 22923 conflicts, cone of 1115 AND gates)
abc: output 75: proved (no conflict limit, 18027 conflicts, cone of 1142 AND gates)
yosys sat: outputs 53, 75 together: proved
decide_points: 2 of 2 undecided points proved
```

| run | blocks | `signoff` rtl | after `decide_points.py` | time |
|---|---|---|---|---|
| edge pins (32a75c9) | `build/stack/stack_a_edge/blocks` | 6984 of 6986 proved, 2 by simulation | 6986 of 6986 proved | 63 s (54 in `signoff`) |
| baseline | `build/die/stack_a/baseline/blocks` | 6984 of 6986 proved, 2 by simulation | 6986 of 6986 proved | 67 s (58) |
| planner, 13:16 | `build/stack/stack_a/blocks` | 6984 of 6986 proved, 2 by simulation | 6986 of 6986 proved | 60 s (50) |

The outputs are in `build/signoff/RUN-bank-points` and
`build/equiv/points/RUN-bank-points`, with the logs in `build/equiv/logs`. All
three banks come from one synthesised netlist (the same `1_2_yosys.v`), and
the check put the same question to ABC in each, byte for byte once ABC's
trailer is cut off. The three results are therefore one proof, not three.

With `--conflicts 3000` the script leaves both points undecided on the edge
run and exits with 1, as the check did. `make equiv-test` runs it on a miter
of the SECDED parity bit in `tests/cases/equiv/points` (8 passed, 0 failed).
There the equal pair is proved after 4370 conflicts (so it is refused at
3000), and the pair with one cancelled bit kept is refused as `differs` by
both engines.

## What is not covered

- The proof is made inside the check's induction. It trusts `signoff`'s
  pairing of RTL and netlist registers and its translation of both designs
  into the question, as the other 6984 points do. We wrote no register
  matching of our own.
- The script ties outputs to points only by their number. It cannot tell
  which of the two outputs belongs to which SRAM, and it stops if the counts
  differ.
- The `lsu` and `lane_ft` had no undecided point, so the script was not run
  on them.
- Only the configuration of the stack A runs was checked (`REDUCED=0`,
  `CHECK_BITS=0`).
