Known issues
============

Every missed target, failing test, unbuilt part and known weakness is listed
here with its reason. A row leaves only when what it describes is gone.

Mating checker
--------------

``d2dcheck`` derives its tolerance from the smallest bump spacing it finds, so
one misplaced bump shrinks the tolerance and a near miss then reads as
unmated rather than misaligned. It is still reported.

``d2dcheck`` does not check that the two bonding regions face each other or
that every bump lies inside its region. ``check_3dblox`` reports the facing.

OpenROAD's ``check_3dblox`` reported no marker on any of the faulty mating
cases it could read (unmated, misaligned, swapped nets, microbump on C4, MZ
written for MZ_MY). Those results were read by hand from one-off runs and are
not repeated by a test.

OpenROAD's unfolded model, which ``check_3dblox`` uses, places a bump by its
transformed instance origin rather than its centre. On a mirrored die that
point lies one bump width from the centre. The origin was seen in a run here.
That ``check_3dblox`` uses it was read from the upstream source and not tested
on this build.

Specification
-------------

The pitch rule of the specification asks for the largest multiple of 320 nm at
which the busiest bond region holds its links with check bits and 20% spare.
It gives 2880 nm with 80640 nm tiles, and no limit we found excludes that
pitch. 1920 nm follows from the rule only when the tiles are first rounded to
four of its own pitches. The bump plans and flows keep 1920 nm, the value fixed
before work started, which leaves 870 clear sites for the 308 that region
needs, and the rule is not met until the pitch is re-fixed and stack A is
frozen again. The arithmetic and what a change would take are in the
specification's "Pitch" section.

Synthesized cell counts differ from the request's sizes. With the stock
synthesis the stacks have 122,093 (A) and 152,322 (B) cells against about
126,000 and 153,000. The block flow maps the lane for delay, which gives it
23,195 cells, so stack A as hardened has about 159,700. Nothing was padded or
cut to reach a size.

There is no stack B case yet. Its lane SRAM slots must move, because the
lane's east SRAM column lies in the strip that stack B's LSU links need.

The compute die grid misses its 10 mV share at the design figure of
3.6 W/mm2. The die-top flow can draw north-south M9 straps of 440 nm
(``DIE_M9_STRAPS=1``), and with them the compute die grid of the baseline's
die tops dropped 7.4 mV on VDD and 8.1 mV on VSS at 1 W/mm2 ("Compute die
grid with M9 straps"), which scales to about 27 mV at 3.6 W/mm2. The straps
are off by default and the release runs were made without them.
The straps leave one signal track free on either side, because full-width
straps left the baseline's compute die top unroutable in time. With them the
compute die top still needed 51 of the router's 64 passes. At the blocks'
vectorless OpenSTA power (3.2 to 7.1 W/mm2) the compute die grid drops 38 to
41 mV and every path through it misses the 35 mV limit. The baseline's flat
STA and interface length come from its die tops without straps and were not
measured again. The memory die grid (0.02 mV), the partition grids (1.0 mV)
and supply reach of all nine copies pass. The bond is an estimate only.

Each transfer's skew allowance comes from a floorplan estimate of every
instance's clock arrival ("Clock arrival and skew" in the specification). The
estimate takes each partition's clock pin at its tile centre rather than on
the free site the block flow picks, loads the bottom die's feed to the top
die's clock bump with one pin rather than the whole top-die clock net, and
gives the top die's entry no corner dependence. The tree insertion of each
master is measured on the baseline blocks of c76779a and used for the
planner's blocks too. The CI stack's tree figures are assumed, not measured.
``flow/sta/check_clock.py`` compares the routed arrivals with the budgets and
is the check of record. An instance named twice under one die in the clock
file is not refused, because the JSON reader keeps the last entry.

Planner
-------

Clock and reset bumps get no partition pin. The die top routes them, and each
reserves its site in every copy of the masters beneath it.

The route search stops at 400,000 nodes and keeps the best plan found. The
report says when that happens.

A feedthrough site's cost is measured from the entry edge, not the entry pin,
because edge pins are placed after matching.

One master port cannot be a bond pin in one copy and an edge pin in another.
Such plans are refused.

A plan in which some copy leaves only part of a channel bus unused is
refused, because a tie output covers every bit of its channel. So is a plan
with a channel bit that no link uses in any copy, because such a bit gets no
pin. The stack arrangements do neither.

The route search counts a side's capacity from the positions that clear the
supply stripes in the copies with a neighbour on that side, but a tied input
must clear them in every copy. A plan can therefore pass the route search and
then be refused in pin placement. In stack A no pin moved.

The stripe width and the M8 bridge width and spacing of the edge pin rules
are typed into the planner, so a change in the die-top flow has to be copied
there by hand.

Tcl layer
---------

The netlist walk that finds the register behind each port is plain Tcl. On
stack A's masters the planner chain's export step takes a few minutes, which
is not measured on its own.

The wrapper port parser reads constant ranges only, in ANSI and non-ANSI
headers, and no parameters or SystemVerilog types. The planner's wrappers fit
it.

Die-top ports are left unplaced by ``d2d::apply_changes``, and supply bumps
are not joined to the partitions' supply pins there. The die-top flow does
both.

The pin checks refuse touching shapes but do not check M7 minimum area or
end-of-line spacing between pins on one track.

Die-top flow and baseline
-------------------------

Unused feedthrough channel inputs are joined to tie-low outputs of the lane
wrapper, in the baseline and in the planner's stack, but this has been routed
only on stack CI (run record "Tie outputs on unused channel inputs"). Neither
full-size stack A run has been repeated with the tie outputs, so the recorded
block timing, die-top routing and interface figures of stack A still come from
wrappers without them, and both lanes will be hardened again when they are.

The baseline's pin-slot pitch and origin are written in its make file, and
package pins go on the west die edge only.

Test stack RTL
--------------

A command waiting at the head of the ``lsu`` queue blocks commands to other
banks behind it.

A bank drops its pending operations without an answer if a lane link goes
down while its LSU link stays up. This cannot happen in the stack, because the
lanes and the ``lsu`` share one reset.

On a link word with an uncorrectable error, the id is trusted as received.

The platform's fakeram models OR the write data into the stored word instead
of replacing it. ``sram_1rw`` works around this in simulation only.

The reduced stack cannot catch a bank that keeps its command flits through a
compute die reset, because its ``lsu`` has only four ids a bank. That planted
bug is run on the full-size stack.

No netlist has been simulated, no clock skew between the dies has been
simulated, and both resets have not been asserted at once in the testbench.

Planner chain
-------------

The compute die forwards ``clk_mem`` to ``d2d_clk_mem`` by an assign, and
OpenDB makes one net of the two ports. The floorplan export allows one port a
net, so the stack flow exports a copy of the die top without the assign and
puts it back only in the copy of the plan that the die-top flow reads.

The planner's wrapper uses ``BUFx2`` cells and does not pass the master's
parameters to the instance it wraps. The stack flow hardens a wrapper from
the master's synthesized netlist followed by the wrapper.

The planner gives no pin to ``clk``, ``rst_n`` or the package ports. The flow
puts them on free sites by the west edge (193 host ports of the ``lsu``),
which may add routing congestion there. The two unregistered bond signals are
therefore not held to bump over pin.

The package figures and the clock transition at a partition pin are assumed,
because the test stack has no package and no host. The clock source latency at
a partition pin is a placeholder of 0 ps until the die clock is measured per
instance. The full-size blocks have not been hardened again with these budgets.
On the stack A ``lsu`` the post-tree repair then adds 2282 hold buffers
instead of 2061, mostly for the host outputs, which must now hold 60 ps.

The stack A ``lsu`` of 4603d8a, routed again from its tree with the slew
margin, passes sign-off's electrical check but misses setup at the slow
corner by 0.03 ps on ``rsp_flit[129]``, a bond input whose budget leaves the
block 260 ps. The same path had 2.9 ps in the first routing.

``make ci-stack`` took 20.5 minutes on 6 cores before it routed the die tops,
which add about 3.5 minutes (209 s on 4 cores). In CI it runs beside the other
test targets, which keeps the whole CI run near 20 minutes on 15 cores but
not under it.

Stack A runs
------------

The planner's compute die fails hold at the fast corner on 82 bond inputs of
lanes 2 and 3, by up to 13.3 ps (run of commit 32a75c9 in "Stack A planner:
full run against the baseline"; 58 ports and 10.4 ps in the run of 4603d8a). The die top has no cells, its clock reaches the lanes over one
unbuffered wire from the west edge, and lane 3's registers clock 85 ps after
the die's mean arrival, which no budget allows for. Wider clock wires made it
worse (174 ports, -20.3 ps) and were reverted. A buffered or per-partition
die-top clock, or budgets that know each partition's clock arrival on the
die, is needed. The baseline's compute die has the same clock.

In the run of 4603d8a the memory die's internal setup WNS at the slow corner
was 14.5 ps below the baseline's (+338.3 against +352.8 ps). In the run of
32a75c9 it is +363.8 ps, so the bar is met there, but the two runs differ by
25 ps on one die with the same memory die blocks' RTL and budgets that moved
by at most 6 ps, which is larger than the baseline's seed noise.

The compute die top of the 4603d8a run left 237 DRC markers at the lane
edges, where the planner then placed two edge pins at one height. The run of
32a75c9, with edge pins half a step apart and clear of the die top's M8
supply stripes, routed both die tops with none. Block DRC accepted the new
pins, but the M7 end-of-line spacing between an outer pin's end and the
inner pin on the next track is judged only by the router, not by a
``signoff`` DRC run of these blocks.

The full run of 32a75c9 ran in ``build/stack/stack_a_edge``, a work folder
given to ``flow/stack/run_stack.sh`` by hand, while ``make planner-a`` still
held the 4603d8a run in ``build/stack/stack_a``. Its blocks were not judged
by ``signoff`` except for the logic group, and its drop analysis was not
repeated (the supply grid is the same).

The planner's ``lsu`` of the 4603d8a run fails sign-off's electrical check at
the slow corner, with two pins over the 120 ps slew limit (138.1 ps at
``place4349/A``), and the ``lsu`` of 32a75c9 with five (127.3 ps at
``output591/A``). Slew was repaired to the limit on estimated parasitics, and
routing added at least 15% on the worst net. The block flow now repairs to 80% of the limit,
which cleared the 4603d8a ``lsu`` routed again from its tree, but no block has
been hardened from synthesis with it.

The planner's blocks meet timing by far smaller margins than the baseline's
(setup +1.9 to +6.8 ps, hold +0.9 to +6.5 ps in the 32a75c9 run, against
+35.5 to +258.0 ps and +7.3 to +12.5 ps), because the planner's budgets hand each block only its
share of a far link's period. Every worst path starts or ends at a bond port
or a pass-through.

The stage digests of the planner chain include ``build/stack/STACK/netlists``,
where the hardening step also writes each wrapper's netlist. After a wrapper
changes, the next run redoes the die floorplans and exports once (about three
minutes), and they come out the same.

The hardening step splits its cores by the number of masters in the list,
not by the number that must be hardened again.

The seed of this ORFS reaches only detailed routing, and three seeds gave the
same block timing to 0.1 ps. The die tops of seeds 2 and 3 were routed with
the die-top flow before the clock nets were widened, so their interface
figures measure the noise of that flow.

The bond is analysed only by an estimate (pad current times an assumed
1 ohm).

``signoff``'s check ``rtl`` leaves two of the ``bank``'s 6986 points
undecided (bit 21 of the write data of two SRAMs, a SECDED parity bit) and
passes them on random simulation. ``make equiv-points`` proves them without
the check's conflict limit, but it runs outside CI and rests on the check's
own pairing of registers. The die equivalence check trusts each block to
match its master and wrapper, and it is run with the check bits off.

``signoff`` cannot judge power or static drop of a block, because no bench
drives a single block (``signoff/pending``). The function and project groups
were not run. DRC of a block is a sample of 36 of its 64 windows, and LVS
traces metal and vias only, because ASAP7 has no LVS deck. The die tops are
not judged by ``signoff``.
