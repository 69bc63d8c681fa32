# Die top, baseline and interface measurements

The die top of each die is assembled from hardened partitions. Every partition
routes on M1 to M7 and is read as an abstract that blocks M1 to M7 over its
whole tile, so the die top owns only M8 and M9. It holds the bond pads, the
supply grid that joins the pads to the partitions' M7 straps, and the wires
from each pad down to the partition pin under it. A baseline run uses the same
die top, and there it also carries the hops between feedthrough pins of
neighbouring partitions.

## Die-top flow

Each die goes through three OpenROAD sessions, and each keeps its database in
`$(RUN)/die/DIE/`.

| step | script | database | what it does |
|---|---|---|---|
| floorplan | `floorplan.tcl` | `1_floorplan.odb` | partitions placed FIRM from the die placement, a pad at every bump map entry, package pins, supply grid |
| route | `route.tcl` | `2_1_groute.odb`, `2_route.odb` | global and detailed routing on M7 to M9, antenna check, `route.summary` with unrouted nets, DRC markers and antenna violations |
| extract | `extract.tcl` | none | `slow.spef` and `fast.spef` from the platform's extraction rules |

A signal pad is connected to the net of the die port of the same name, and the
port's pin is the pad square on M9. Supply pads go to `VDD` and `VSS`. Package
ports (those that do not match the bond pattern) leave the west edge on M8, nine
tracks to a bump row, between the supply stripes (252 slots on a die 71680 nm
high). The clock ports named in the bump plan's `timing.clocks` are the
exception. They enter on M9 at the south edge, in the column gaps nearest the
middle of the die that no supply shape takes, so that the die-level clock
wire to the farthest partition is about half a die long. Each partition's
clock pin sits on the free bump site nearest its tile centre
(`flow/block/place_pins.tcl`), and the top die's clock bump is the free site
nearest the middle of the bond overlap. The die top has no cells, so each
clock is one wire from its entry to every partition's own tree.

That wire is routed with a rule of its own (`DIE_CLOCK`), 440 nm wide with
80 nm spacing on M8 and M9, on every net that reaches a partition clock pin
or a port named in `timing.clocks` (on the compute die `clk_core` and the feed
`clk_mem`, on the memory die `d2d_clk_mem`). With minimum width the far
partitions saw up to 90 ps of die-level delay and a 205 ps ramp at their
clock roots. The width is kept under 500 nm, because from there on any shape
that runs beside the wire for 1.8 um needs 500 nm of space. A column gap must
hold the wire, its spacing on both sides and half a track of offset, so the
route step stops when the gap (bump pitch less pad) is smaller than 440 + 160 +
80 nm. That leaves 120 nm in the 720 nm gaps of the 1920 nm pitch, and the
1360 nm gaps of a 2560 nm pitch take it easily. `DIE_CLOCK_WIDTH_NM` sets
another width.

The global router may drop the rule from a net in a congested region
(GRT-0273, which it did for `clk_mem` on the stack A compute die), but only
in its own guides. The detailed router still routes the net with the rule.
The planner's die tops of stacks A and B route clean with it. The baseline's
compute die tops, which also carry the lane hops on M8, stop at the router's
pass limit with markers left (see "Make targets").

The extraction rules hold one width a layer and give a wider wire the
resistance of a minimum-width one, so `extract.tcl` scales the resistance of
every net with a non-default rule by minimum over rule width. The wide
wire's added area capacitance is not extracted.

The supply grid follows the bump plan's supply pattern. With VDD at site
offsets (0, 0) and (0, 3) and VSS at (2, 1) and (2, 2), the gap between bump
rows 3 and 0 of each period touches VDD pads only and the gap between rows 1
and 2 touches VSS pads only. Each such gap gets a 320 nm M8 stripe of its net,
which leaves 520 nm to the pads on either side at a 2560 nm pitch. A stripe
drops V7 cuts on an 80 nm grid wherever it crosses a partition M7 strap of its
net. Every supply pad drops a 600 nm M9 tab into the gap beside it, and a V8
and V7 stack wherever a strap of its net lies under the pad itself. A pad with neither
stops the floorplan step. For example, a VDD pad in row 0 of the compute die
has no stripe below it at the die edge that reaches a strap, but the VDD strap
of its column lies 304 nm west of the pad centre, inside the pad, and the via
stack joins it there.

North-south M9 straps carry the supply along the columns. Each supply column
gets a strap of its net in the column gap east of it, and the straps repeat
at the supply period over the whole die, also over partitions that have no
pads above them, such as the `lsu`. A strap runs from the south edge to the
north edge and drops V8 cuts on a 120 nm grid onto every M8 stripe of its
net. A strap whose phase puts it past the die edge is left out. The compute
die has 72 straps in stack A and 88 in stack B. The straps are on by default,
and `DIE_M9_STRAPS=0` leaves them out.

The column gaps are the only place where the die top can route a signal north
or south, because the pads fill M9 in between. Every supply period keeps
`DIE_STRAP_SIGNAL_TRACKS` M9 tracks (default 20) for the die top's signals.
The two gaps without a strap count first, and the rest is left free on both
sides of each strap, as whole tracks. A strap keeps 40 nm from the wires on
the free tracks, or from the pads when no track is left free. The same rule
gives these straps:

| pitch | tracks in a gap | free tracks beside a strap | strap width | signal tracks a supply period |
|---|---|---|---|---|
| 1920 nm | 8 | 1 | 440 nm | 20 of 32 |
| 2560 nm | 16 | 0 | 1280 nm | 32 of 64 |
| 2880 nm | 20 | 0 | 1600 nm | 40 of 80 |

The default of 20 tracks comes from the 1920 nm pitch, where the baseline's
compute die top of stack A routed clean with 20, though late, and still had
thousands of violations after four passes with 16. At 2560 nm the two open
gaps already hold 32, so the straps fill their gaps. A 1920 nm compute die top
routed without straps used up to 35 gap tracks in a cell of one supply period
by one bump row, three more than 32, so a die top that routes late can set
`DIE_STRAP_SIGNAL_TRACKS` above 32, which leaves a track free beside each
strap. The floorplan step reports the tracks (`die top: 16 M9 tracks a column
gap, 32 of them free for signals a supply period` on stacks A and B), and it
stops when a strap would have no room left (`DIE_STRAP_SIGNAL_TRACKS=36` at
1920 nm, for example). The run records "Compute die grid with M9 straps" and
"Compute die grid at the design figure" give the routing passes and the drop
of each width.

The M8 stripes stay 320 nm wide. They run east and west, so they do little
for the drop between the north and south edges (doubling them at 1920 nm
lowered the compute die's drop by 4 to 6%), and the planner keeps bridged
edge pins clear of a 320 nm stripe.

A strap of 500 nm or more is wide metal, and one of 1000 nm or more must keep
1 um from any shape that runs beside it for 1.8 um or more (500 nm below
1000 nm). A single pad runs beside it for only 1.2 um and needs the normal
40 nm. The VDD pads of rows 3 and 0 are one shape with their tabs (3.76 um
long at a 2560 nm pitch), and so are the VSS pads of rows 1 and 2, so a
strap must lie beside a column of its own net only. The floorplan step stops
when the supply pattern would put a column of the other net east of a strap.

Two OpenROAD habits shape the flow. The pad master is read from a run-time copy
as `CLASS BLOCK`, because the routers leave pins of COVER cells out of their
guides, and the routed database is written with the class set back to
`COVER BUMP`, so that no later reader takes the pads for macros over the
partitions. And the extraction session takes the signal pads off their nets in
memory, because the extractor stops on a port pin that lies inside an instance
pin (ODB-0420). The run record "Die top: stand-in bring-up on the CI geometry" has both cases.

## Baseline

`flow/baseline/baseline_plan.py` stands for the way the bump assignment is done
without a planner. It reads both die tops (elaborated by Yosys), the die
placements and the bump plan, and writes into `$(RUN)/plan/` the bump maps, the
3Dblox assembly, the die-top netlists, the lane wrapper, `baseline.json` and
`harden.txt` (the master list for hardening).

Each bond signal, taken in the order of the compute die's ports and bits, gets
the next free signal site over the partition pair it belongs to, row by row
from the south-west corner of the pair's overlap. A signal whose compute-side
partition does not lie under its memory-side partition (an LSU link) lands over
the lane beneath its bank. The unregistered clock and reset land over the lane
under the lowest-named bank they reach. Every supply site of the bond area gets
a supply pad. Both dies get each pad at the same assembly point, so the maps
mate by construction.

An LSU link to bank k passes lanes 0 to k-1 and crosses the bond at lane k.
One wrapper master, `lane_ft`, serves every lane. It adds channels of the
widest link (forward and return), and west channel 0 goes to the bond while
west channel i leaves east as channel i-1, so the link to bank 3 enters lane 0
on west channel 3 and reaches the bond of lane 3 on channel 0. Channels are
plain wires in the wrapper.

| port of `lane_ft` | direction | joined to |
|---|---|---|
| `west<i>_fwd` | input | the LSU, or `east<i>_fwd` of the lane to the west |
| `east<i>_fwd` | output | `west<i>_fwd` of the lane to the east |
| `bond_fwd` | output | the bond ports of the link landing here |
| `west<i>_ret`, `east<i>_ret`, `bond_ret` | reverse | the same path for return bits |
| `<input>_tie` | output | the channel input it is named after, in copies that leave that input unused |

Each master is then hardened alone by the block flow with
`flow/baseline/place_pins.tcl` as its pin file. That file runs the skip-IO
global placement and then the stock pin placer with every signal port on an M7
slot pattern. Slot rows lie under the bump rows, and slot columns start on
the M7 track nearest a bump centre and repeat at the pitch, or at
`BASELINE_SLOT_COLUMN_NM` where a tile has fewer bump sites than a master has
ports. Stacks A and B set 1280 nm, because a tile has 784 sites and their
`lane_ft` has 1000 and 1304 ports. That gives 1540 slots a tile, while 1920 nm
columns would give only 1036. Edge pins on M4 and M5
cannot be used, because the abstract blocks M1 to M7.

A channel that a lane copy does not use still reaches gates inside the block,
because the block flow buffers its ports. Its input must be driven, but the
die top has no rows for tie cells. So every channel input that some copy
leaves unused gets a tie output of its own width, driven low inside the
wrapper (`assign west3_fwd_tie = '0;`). `tie_pins.tcl` moves each tie pin onto
the M7 track 128 nm east of its channel pin. It runs after `place_pins` in the
pin file and again before global placement (as `PRE_GLOBAL_PLACE_TCL`),
because the stock IO placement step places the channel pins once more. The
die top then joins input and tie pin with a two-pin net in each copy that
leaves the input unused. In stack A, lane 0 joins none, lane 1 the ties of
`west3_fwd` and `east2_ret`, lane 2 those of `west2_fwd`, `west3_fwd`,
`east1_ret` and `east2_ret`, and lane 3 those of `west1_fwd` to `west3_fwd`
and `east0_ret` to `east2_ret`. A tie pin does not go west of its channel pin,
because the supply strap of a supply column lies there.

## Flat STA

`flow/sta/flat_sta.tcl` times one die at one corner in `sta`, with every
partition's final netlist and each copy's SPEF read with `-path`. Clocks are
propagated, and the derate is 0.95 early and 1.05 late. The package clock
driver is taken to be a BUFx24. Bond port delays count from the mean clock
arrival of the registers of the partition copy that holds the port, which is
the reference that copy's block was hardened against, and package ports from
the registers' mean arrival over the die (`at_mean_arrival` from the sign-off
scripts). For a signal whose transfer gives this die a share S of the period P,
with bond delay B, die skew K and hold minimums H:

| port | `-max` | `-min` |
|---|---|---|
| bond input | P - S | H(other die) + B - K |
| bond output | P - S | -H(this die) |
| package port | bump plan's `timing.package` | bump plan's `timing.package` |

A baseline run takes S = (P - B - K) / 2 for both dies, with K the worst skew
of the clock estimate over its bonded instance pairs, and H from the bump
plan's hold margin. A planner run takes S, H and K for each signal from its
decision file. `port_budget.py` writes them as Tcl.

The check writes `interface.tsv` (worst setup and hold slack through every
bond port), `summary.txt` and path reports. Internal WNS and TNS are taken
after every path to or from a port has been cut, so they cover register to
register and register to SRAM paths, across partitions too. A bond port with
no timed path fails the run. The unregistered clock and reset ports are left
out of the interface table. `package.tsv` lists every package port's setup
and hold slack the same way, with summary lines for their worst figures. It
is a record and judges nothing, because each partition's own sign-off holds
its package budget. A reset port has no hold check there. The check also writes `clock_arrival.tsv` (every
copy's mean, earliest and latest register clock arrival), `feeds.tsv` (the
delay from a package input to the unregistered bond output it feeds, such as
`clk_mem` to `d2d_clk_mem`), and `electrical.rpt` with the counts of pins over
the blocks' limits (120 ps slew, fanout 32, and the library's capacitance).
`flow/sta/check_clock.py` (`make clock-check`) reads both dies' tables and
fails when a transfer sees more skew between its two copies than its budget
allowed.

## Interface length

`flow/sta/interface_length.py` runs in `openroad -python` with the routed die
top and the final database of every hardened master. From each bond port it
walks the nets downstream (inputs) or upstream (outputs), through the die top,
into partition copies, through their combinational cells and out again at
feedthrough ports, until every branch ends at a flop, latch, clock gate or
macro. It sums the routed length of every net it meets, each net counted once a
die, and prints the die top and partition parts. A net that has pins but no
routing stops the measurement.

## Make targets

| target | what it runs |
|---|---|
| `make baseline-a [SEED=n]` | plan, hardening of each master with baseline pins, both die tops, in `build/die/stack_a/baseline[_seedN]` |
| `make sta-a` | flat STA of both dies at both corners |
| `make length-a` | interface length per die and in total |
| `make clock-check-a` | the routed clock check (`check_clock.py`) on both dies' flat STA tables |
| `make signoff-dies SIGNOFF_RUN=planner\|baseline [STACK=stack_b]` | `signoff` on both die tops of a run of stack A, or of stack B with `STACK=stack_b` (timing, logic and layout groups), the partitions as hardened blocks, each group in `build/signoff/RUN-DIE_die-GROUP` (`build/signoff/stack_b-RUN-DIE_die-GROUP` for stack B). `SIGNOFF_RUN=planner_drop\|baseline_drop` takes the runs after the netlist drop |
| `make noise-a`, `make noise-planner-a` | the baseline's and the planner's lane rebuilt at clock uncertainties of 8, 9, 11 and 12 ps, each timed flat in the reference run's die tops, and the spread of internal timing over them |
| `make noise-memory-a` | the baseline's bank rebuilt the same way, for the memory die |
| `make noise-drop-a`, `make noise-memory-drop-a` | the lane and the bank of the baseline after the netlist drop (`baseline_drop`), the same way |
| `make die-test` | baseline plan tests on `tests/cases/baseline`, including the clock file's uncertainty and the lane wrapper's gate-level form against its RTL form. A failing test that the known issues name is counted apart, and the target fails once that test passes |

The `-a` targets above have `-b` forms that do the same on stack B
(`make baseline-b`, `sta-b`, `length-b`, `clock-check-b`, `noise-b`,
`noise-planner-b`, `noise-memory-b`, `noise-drop-b` and
`noise-memory-drop-b`).

`make die-tops` routes the dies of a run side by side, each on `DIE_CORES`
threads. `DIE_DROUTE_END_ITER` stops the detailed router after that many
passes and leaves the rest of its markers in `route.summary`. `make baseline`
sets it to `BASELINE_DIE_DROUTE_END_ITER`, 20 passes unless a stack's
`flow.mk` sets another limit, because the baseline's compute die tops, with
the lane hops on M8, converge slowly. At 2560 nm the baseline's die tops stop
there with 48 markers on the compute die and 2 on the memory die in stack A,
and 763 and 2 in stack B, and with 78 on stack A's compute die after the
drop (run records "Stacks A and B on the mended RTL at 2560 nm", "Stack B's
baseline dies and both stacks after the drop at 2560 nm" and "Stack A after
the drop: baseline die tops and the comparison at 03c139d"). The planner's die tops have no limit by default.

`RUN=DIR` points `sta` and `length` at another run folder with the same layout,
such as a planner run. `SEED` sets `OR_SEED` for the detailed router of every
block and die top, which leaves this OpenROAD's result unchanged.

The die-top sign-off of a drop run reads the rows of `signoff/pending` that
match its name (`stack_b_die-compute-planner_drop`). Rows written for one
run, such as `stack_a_die-compute-planner`, do not cover it, so a finding
that is open on the run before the drop fails on the drop run until its own
row is written from a run. No drop run has been through it yet.
