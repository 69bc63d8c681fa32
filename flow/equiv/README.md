# Die equivalence

A die top holds no logic of its own. It is the partitions, the wires between
them and the bond ports, so proving a routed die top equal to its RTL comes
down to comparing connectivity. The planner and the baseline both rewrite that
connectivity: links from the `lsu` to the banks run through feedthrough
wrappers of the lanes, a channel changes its name at every hop, and a copy
leaves the channels it does not use open or tied low. This check reads the routed die top back and
proves that, once the wrappers are opened up, every net joins the same port
bits and partition pin bits as the RTL die top does.

## Method

The RTL side is the die top of the stack (`tests/cases/stack/tops/lanesN/DIE_die.sv`)
elaborated by `read_slang` with the stack's parameters. Every partition master
is turned into a black box after elaboration, so only its ports are kept.

The routed side is read from `RUN/die/DIE/2_route.odb` by `odb_netlist.py` in
OpenROAD's Python. Supply nets and supply pins are left out, and so are the
bump cells, whose nets `d2dcheck` and the bump-over-pin check already hold to
the bump maps. A partition whose hardened master has a wrapper in
`RUN/plan/harden.txt` is opened with that wrapper from `RUN/plan/wrappers/`.
Yosys reads the wrapper together with the ASAP7 Liberty files of the buffer
and tie cells and flattens them by their functions, so a `BUFx2` becomes a
wire and a `TIELO` the constant 0. The one cell that must remain is the core
instance of the master. Any other cell that remains (an inverter, say) stops
the check, because it would change the logic.

Both sides are then reduced to nets over the nodes they share: die port bits,
partition pin bits (instance and master pin) and the constants 0 and 1. The
check passes when every node sits in a net with exactly the same nodes on both
sides, every port has the same direction, and every instance has the same
master. A bus of one bit and a scalar are taken alike, since Yosys's JSON does
not tell them apart. The check does not look inside a partition. That each
hardened block equals its master's RTL and wrapper is proved by `signoff`'s
logic group on the block (check `rtl`).

For example, the RTL of the compute die joins `u_lsu/cmd_flit[40]` directly to
the port `d2d_lsu1_cmd_flit[5]`. In the routed baseline the bit leaves the
`lsu` on net `lsu_to_lane1_fwd_6_src`, enters `u_lane0` on `west1_fwd[6]`,
leaves it on `east0_fwd[6]`, enters `u_lane1` on `west0_fwd[6]` and reaches
the port from `bond_fwd[6]`. With the two pass-throughs of the wrapper read as
wires, both sides give the net {`u_lsu/cmd_flit[40]`, `d2d_lsu1_cmd_flit[5]`}.

## Running it

| target | what it runs |
|---|---|
| `make equiv RUN=build/die/stack_a/baseline` | the check on both dies of a run folder, then on two planted copies of each routed die |
| `make equiv RUN=build/stack/stack_b_drop/run CHECK_BITS=1` | the same on a run after the netlist drop, whose RTL die tops are elaborated with `-G CHECK_BITS=1` |
| `make equiv-test` | the check on a small die in `tests/cases/equiv`, good and broken |
| `make signoff-blocks SIGNOFF_RUN=baseline` | `signoff` on the run's three hardened blocks, side by side, one core each (`planner` for the planner run, `baseline_drop` and `planner_drop` for the runs after the netlist drop), of stack A unless `STACK=stack_b` is given |
| `make equiv-points SIGNOFF_RUN=edge` | `signoff`'s check `rtl` on one block (`POINTS_BLOCK`, the `bank` by default), then `decide_points.py` on the points it left undecided |

The stack is taken from the run folder's path (`stack_a` in the first
example, `stack_b` from `stack_b_drop` in the second), and `EQUIV_STACK`
overrides it. The die tops take their parameters from the stack's
`lane_PARAMS`, so a run after the drop needs `CHECK_BITS=1` on the command
line, as `make release-drop-a` and `make release-drop-b` give it. Results go
to `build/equiv/`, one folder a run, with each die's report in
`DIE.report.txt`.

The sign-off targets take stack A by default, because `STACK` of the other
targets defaults to the CI stack. With `STACK=stack_b` they read stack B's
runs and configurations (`signoff/stack_b_*.toml`), and every output folder
and log name begins with `stack_b-` (`build/signoff/stack_b-planner-lsu`).
signoff elaborates a block with its RTL defaults, and a design file cannot
set a parameter, so stack B's `lsu` and compute die read a copy of `lsu.sv`
with five lanes as its default, which these targets write to
`build/signoff/stack_b-rtl` first. In the same way the drop runs' `lane_ft`,
`bank` and die tops read copies of `lane.sv` and `bank.sv` with
`CHECK_BITS=1`, written to `build/signoff/drop-rtl`, and each drop run's own
wrapper and die netlists (`signoff/designs/*_drop_*.json`). Each copy rule
stops when its source does not hold the default line exactly once.

`die_equiv.py` exits with 0 when the die is equal, 1 on a difference and 2
when it cannot compare (an unreadable file, a cell it does not know, logic in
a wrapper or in the RTL die top). `make equiv` must also see each die refused
with status 1 after `plant.py` has swapped two pins of one input bus on a
partition, or dropped one input pin, in a copy of the routed database. It
closes with `N passed, N failed`.

`make equiv-test` links a small die (a hub and two copies of a wrapped tile,
with a channel through both and an unused channel tied low) into a database
and runs the check on it and on broken copies: two tile pins swapped, a hub
input dropped, two channel bits crossed, a used channel tied low, a port left
out, an inverter in the wrapper, a missing database and logic in the RTL die
top. Each must give its own failure.

## Points a block's proof leaves open

`signoff`'s check `rtl` gives ABC at most 3000 SAT conflicts for each
compare point. A point it cannot decide within that passes on 64 random runs
of 20,000 cycles, with a note. The `bank` has a few such points (three on
stack A's baseline `bank` of the current design). In the design of run record
"The bank's two undecided equivalence points" they were bit 21 of the write
data of two of its four SRAMs (`g_store[1]` and `g_store[2]`). That bit is
the overall parity of a SECDED word, which XORs the 16 data bits and the 5
check bits. Six data bits (3, 6, 8, 9, 13 and 15) lie in an odd number of
check bits and cancel. The RTL and the netlist cancel them in different XOR
trees behind the write-data mux, so ABC's sweep finds little to merge between
the two cones, and the SAT solver needs several times the limit.

`decide_points.py` takes the check's folder (`OUT/rtl`) and decides those
points again without a conflict limit. It reads the last question the check
put to ABC (`abc.aig`), whose outputs are true where a point differs, and the
outputs that ABC left open (`abc.rest.aig`). There must be exactly one open
output for each `undecided` line of `points.txt`, or the points cannot be
tied to outputs and the script stops. Each open output is then solved twice:

1. ABC's `&sat` on the output's cone, with no conflict limit.
2. Yosys's `sat` (MiniSat) on all open outputs together, with the question
   read by `read_aiger`.

A point is proved only if both engines prove its output constant 0. The
script exits with 0 when every undecided point is proved, 1 on a difference,
an undecided output or a check that did not pass, and 2 when it cannot
decide (a missing or unreadable file, or outputs that do not fit the points).
The proof is made inside the check's induction, so it rests on the same
register pairing as the block's other points. Nothing else of `signoff`'s
verdict is repeated.

`make equiv-test` builds a miter of the parity bit of the RTL encoder
against a reordered XOR in `tests/cases/equiv/points` and runs the script on
it: the equal pair must be proved, and refused at 3000 conflicts, and a pair
with one cancelled bit kept (a planted difference) must give `differs`. It
also feeds it a missing and an unreadable question, more points than open
outputs, a point that `signoff` found different and a failed check.
