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
At the 76800 nm tiles its arithmetic allows 2880 nm. The bump plans keep
1920 nm, the value fixed before work started, which leaves 870 clear sites for
the 308 that region needs. The derivation and the choice are in the
specification's "Pitch" section.

Synthesized cell counts differ from the request's sizes. With the stock
synthesis the stacks have 122,093 (A) and 152,322 (B) cells against about
126,000 and 153,000. The block flow maps the lane for delay, which gives it
23,195 cells, so stack A as hardened has about 159,700. Nothing was padded or
cut to reach a size.

There is no stack B case yet. Its lane SRAM slots must move, because the
lane's east SRAM column lies in the strip that stack B's LSU links need.

The die tops now carry north-south M9 straps of 440 nm, and the compute die
grid meets its 10 mV share at the specification's design figure of 1 W/mm2
with 7.4 mV on VDD and 8.1 mV on VSS ("Compute die grid with M9 straps").
The straps leave one signal track free on either side, because full-width
straps left the baseline's compute die top unroutable in time. With them the
compute die top still needed 51 of the router's 64 passes. At the blocks'
vectorless OpenSTA power (3.2 to 7.1 W/mm2) the compute die grid drops 38 to
41 mV and every path through it misses the 35 mV limit. The baseline's flat
STA and interface length come from its die tops without straps and were not
measured again. The memory die grid (0.02 mV), the partition grids (1.0 mV)
and supply reach of all nine copies pass. The bond is an estimate only.

The skew allowance between the dies (60 ps) rests on an estimated 90 ps clock
insertion on the memory die, not on a measured tree.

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

The stripe width and the M8 bridge width and spacing of the edge pin rules
are typed into the planner, so a change in the die-top flow has to be copied
there by hand.

Tcl layer
---------

No export has run on full-size masters yet. The netlist walk that finds the
register behind each port is plain Tcl, and its run time at 15,000 cells is
not known.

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

Blocks are hardened with a minimum input delay of 0 on bond ports unless a
budget SDC is given, while flat STA lets a bond input change 30 ps before the
registers' mean clock arrival (20 + 10 - 60 ps). On the stand-ins this left
fast-corner hold misses of up to 10.7 ps at bond ports. The baseline's blocks
need a budget SDC with the same split.

Unused feedthrough channels of a lane wrapper are left unconnected at the die
top in both the baseline and the planner's stack, because the die has no rows
for tie cells. Their inputs float, and in the planner's wrapper each drives a
buffer (or a hold buffer that the flow adds), which is a floating gate in
silicon. One tie-low output per copy was tried in the planner and dropped: its
nets of up to 229 pins along the lane edges kept the compute die top's
detailed routing from converging. A tie-low port beside each channel pin,
joined by a short jumper, is the likely remedy and is not built.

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

Ports outside the plan get the default hold budget, which costs many hold
buffers (2509 in the stack A ``lsu``).

``make ci-stack`` took 20.5 minutes on 6 cores. In CI it runs beside the other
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
``place4349/A``). The cause has not been analysed, and the ``lsu`` of 32a75c9
has not been judged.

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

The equivalence of the ``bank``'s final netlist with its RTL rests on random
simulation for two of its 6986 points (bit 21 of the write data of two
SRAMs). The die equivalence check trusts each block to match its master and
wrapper, and it is run with the check bits off.

``signoff`` cannot judge power or static drop of a block, because no bench
drives a single block (``signoff/pending``). The function and project groups
were not run. DRC of a block is a sample of 36 of its 64 windows, and LVS
traces metal and vias only, because ASAP7 has no LVS deck. The die tops are
not judged by ``signoff``.
