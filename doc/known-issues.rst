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
written for MZ_MY). Those results were read from the logs of one-off runs and are
not repeated by a test.

OpenROAD's unfolded model, which ``check_3dblox`` uses, places a bump by its
transformed instance origin rather than its centre. On a mirrored die that
point lies one bump width from the centre. The origin was seen in a run here.
That ``check_3dblox`` uses it was read from the upstream source and not tested
on this build.

Specification
-------------

The pitch rule of the specification takes the smallest tile that holds the
lane at 65% utilization and then the largest multiple of 320 nm in that tile
at which the busiest bond region holds its links with check bits and 20%
spare. It gives 2560 nm with 71680 nm tiles, and stacks A and B are frozen at
that pitch, with 444 clear sites under stack A's SRAM slots for the 309 that
region needs. The release 2.0 figures of stacks A and B were measured on
the 80640 nm tiles of the 2880 nm freeze and on the RTL before its two mends.
How far each arrangement at 2560 nm has been laid out is under "Current
design at 2560 nm". Stack A's clock estimate still takes its tree figures
from the 80640 nm blocks, and stack B's from its first planner run at
2560 nm. The power figure behind the grid
design comes from the 1920 nm freeze.
The CI stack stays at 1920 nm, outside the rule. The arithmetic is in the specification's "Pitch" section.

At floorplan the lane fills 66% of its core and the ``lsu`` 64%, while the
bank fills 61%, because it shares the lane's tile and has fewer cells. The
bank's 61% is the figure furthest from the request's 65%.

Stack B's lane link strip counts its SRAMs at their best lattice phase, while
stack A's busiest region counts them at the worst. At the worst phase the
strip would be two sites short at 2560 nm, and the rule would give 2240 nm.
The committed slots leave the strip 276 clear sites for the 218 it needs.

Synthesized cell counts differ from the request's sizes. With the stock
synthesis the stacks have 124,050 (A) and 154,440 (B) cells against about
126,000 and 153,000. The block flow maps the lane for delay, which gave it
23,195 cells on the RTL before its mends (stack A as hardened then about
159,700); that count was not taken again on the mended RTL. Nothing was
padded or cut to reach a size.

Stack B's ``lsu`` serves five bank links and synthesized to 4132.0 um2
(4160.5 um2 with the SRAM LEFs) on the RTL before its mends. It is 92160 nm wide, 63% of its tile and
66% of its core at floorplan, with a floorplan slack of +103.1 ps, the least
of any master.

The compute die grid misses its 10 mV share at the 3.6 W/mm2 design figure
(see "Stack A runs"). The die-top flow draws north-south M9 straps by
default, 440 nm wide at the 1920 nm pitch and 1280 nm at 2560 nm, and keeps
20 M9 tracks in every supply period for the die top's signals. With a
package feed along the north and south edges only, meeting 10 mV would take
the whole width of every column gap (a stand-in die at 2880 nm with straps in
all four gaps and M8 filling the row gaps still gave 9.0 and 10.7 mV), so
the share cannot be met at either pitch. The supply ratio and the pitch stay
as fixed. The straps cost the die-top router: the baselines' die tops stop
at the 20-pass limit with router markers left (see "Current design at
2560 nm").

Each transfer's skew allowance comes from a floorplan estimate of every
instance's clock arrival ("Clock arrival and skew" in the specification). The
estimate takes each partition's clock pin at its tile centre rather than on
the free site the block flow picks, loads the bottom die's feed to the top
die's clock bump with one pin rather than the whole top-die clock net, and
gives the top die's entry no corner dependence. Each flow's tree insertion
figures were measured on its own routed blocks of an earlier run (stack A
and the baselines on the 1.3 run f0b8701, stack B's planner on its first
run at 2560 nm, 2403612) and are used for the next build of those blocks,
whose trees move with their new budgets. The baseline bank's tree measured 140.7 ps (a6fe9e2) and 155.1 ps
(f0b8701) at the slow corner, so a master's tree can move by 15 ps between
builds. The planner's files take 15 ps of uncertainty and the baselines'
10 ps; neither is a bound. On the current design the planner's routed clock
check passes with 0.3 ps to spare on stack A and 0.1 ps on stack B (see
"Current design at 2560 nm").
The CI stack's tree figures are assumed, not measured.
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
there too.

A refusal names the deepest state that failed in the route search, which is
not always the one to change. Before packed buses were taken per bit range,
stack B was refused with "east edge of master lsu holds 378 edge pins, 403
needed", while the cause was bank 0's range, which bonds in the ``lsu``'s own
tile. With other range widths the same fault named the lane's west edge or
"no route".

The route check judges each link as a whole, before its bits have sites
and pins, while "Budgets" makes a route a candidate only when the stage
estimates of every transfer fit the time left after bond and skew. Case
``selfface_detour`` at 257 ps with no skew plans with a route of 255 ps for
the LSU response link from bank 2, but the estimates of its bit 1 add up to
252.6 ps of the 247 ps left, and its stages are budgeted below their
estimates with no message. The behaviour test
``test_transfers_fit_at_the_route_limit`` is kept as an expected failure for
it. A shortfall that takes a setup share below its stage's fixed delay is
refused (case ``lane_corners``). The stack A and stack B plans have not been
checked for such a shortfall.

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
wrapper in both flows. Stack A's release run routed them clean, and the
routed die netlists have no undriven partition input.

The baseline's pin slots take the pitch of the stack's bump plan and the M7
track nearest each bump centre, and package pins go on the west die edge only.
At 2560 nm the stack A compute die has 252 west-edge slots for its 193
package ports.

The baseline's blocks are hardened by ORFS's make, which goes by file
dates, while the planner's chain keeps a digest of each stage's inputs. So
``make baseline`` or ``make drop-baseline`` in a fresh clone hardens every
baseline block again from synthesis, even where a build folder holds blocks
of the same inputs, and it always routes both die tops again. Stack A's
drop baseline die tops were therefore routed with ``make die-tops`` and the
later checks one by one (run record "Stack A after the drop: baseline die
tops and the comparison at 03c139d").

The baseline's ``lane_ft`` has 1000 pins in stack A and 1304 in stack B,
while columns 1920 nm apart give 1036 slots on a 71680 nm tile, so both
stacks take their slots in columns 1280 nm apart (1540 a tile,
``BASELINE_SLOT_COLUMN_NM``).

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

No netlist of the current RTL has been simulated (the gate-level power
flow ran on routed netlists of an earlier design), no clock skew between the
dies has been simulated, and both resets have not been asserted at once in
the testbench.

The SRAM input check counts a change in the same time step as a rising clock
edge as made at the edge, so an asynchronous change exactly on an edge would
pass it. The testbench asserts the resets on pending SRAM writes at five
phases (1, 250, 600, 800 and 900 ps after an edge) but not at the falling
edge, where the reset would race the word clear that ``sram_1rw`` makes in
simulation.

The logic behind the SRAMs is cleared at the second clock edge after a reset
asserts, so for one cycle it runs on with its bond outputs already low. A
command that the host offers in that cycle is written into the ``lsu`` queue
although ``host_cmd_ready`` is low, and the clear then drops it, so the host
still holds it. The release takes one
cycle more than with an asynchronous clear.

The gate-level power flow compiles ``sram_1rw.sv`` for its SRAM check package
and has not been run since that check was added.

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
puts the clock on the free site nearest the tile centre and the others on
free sites by the west edge (193 host ports of the ``lsu``), which may add
routing congestion there. The two unregistered bond signals are therefore not
held to bump over pin.

Flat STA of a die and the baseline's budgets take a bond input's earliest
change as the other die's hold share plus the bond delay less the skew, so
they count the bond's 10 ps towards hold. ``bond_delay_ps`` is an upper
estimate, and the bond's shortest delay at the fast corner is not measured.
The planner's own block budgets leave the bond out.

The package figures and the clock transition at a partition pin are assumed,
because the test stack has no package and no host. The clock source latency at
a partition pin is a placeholder of 0 ps, because each transfer's skew now
comes from the clock arrival file. The host outputs must hold 60 ps, which
costs the ``lsu`` hold buffers (2282 against 2061 when its tree and repair
were rebuilt from the 4603d8a placement).

The block flow repairs slew to 70% of the limit, because routed nets came out
up to 30% slower than their estimate (the 4603d8a ``lsu`` failed sign-off's
electrical check with two pins over 120 ps, and three ``lane_ft`` channel
outputs of the d35569b planner run reached 125.6 ps). Repair after detailed
routing is not run.

The hold ECO of the block flow (``hold_eco.tcl``) judges a buffer by a fixed
cost of 30 ps at the slow corner, and a buffer that costs more can leave its
pin a few ps under the setup margin; the log counts such buffers. It checks
setup only on the pins of the cell it changes, not on the other loads of
that cell's driver, and it tries only the cells of each endpoint's first
shortest path. Its swaps after global routing time each trial on placement
estimates of the swapped cell's nets and estimate the routes again after
each step. It takes a pin without a setup constraint as having no setup
slack to spend, so such an endpoint gets no buffer. OpenSTA's
``find_timing_paths`` returns no path of the "path delay" group here, so the
ECO never sees a pass-through's ``set_min_delay`` endpoint; those rest on
``repair_timing`` alone (the 6b0208c planner ``lane_ft`` left one at +8.0 ps
at the tree).

OpenROAD's ``remove_buffers`` given the 302 feedthrough buffers of the
``lane_ft`` by name removed 2495 cells at global placement (a1dd049), and given
them as one nested list it removed every buffer (4198). On the small test
case it removed exactly the two named. The cause was not found. The flow no
longer calls it there: ``free_feedthroughs.tcl`` joins the two port buffers by
odb edits and stops unless exactly the intended cells are gone.

A block's hold ECO, its feedthrough keep and its port buffering for
feedthroughs are tested on small placed designs only. The feedthrough keep
and release go by instance name (``u_ft_N``), whatever the cell.

CI misses the 20 minutes aimed at. On an otherwise idle machine it took 15
minutes 56 seconds at 040d752, but 26 minutes 32 seconds at aacd531 and 30
minutes 24 seconds at 45caaa7 on the machine that replaced it, where ``make
ci-stack`` alone took 1581 and 1809 s against 894 to 1047 s before; the
cause of the change between machines was not measured. Beside full-size runs it
takes longer, 49 minutes 20 seconds at 0af354f beside three flows of stack
A. ``make
ci-stack`` sets the pace, with ``make mutants`` beside it. One ``make
ci-stack`` at 03c139d on six cores, beside full-size runs, spent 1978 s of
its run in hardening the blocks, led by the ``lsu``: 3 min 54 s of global
routing and 18 min 13 s of detailed routing on two threads, against 1 min 52
s and 9 to 10 min for the lane and the bank; and 15 or 16 of the 19 ORFS stages
of each block took 25 s or more: the fill stage, which reads the Liberty of both
corners and copies the database, took 25 s of one core. That run's times
are not those of an idle machine. Not tried: cores
split by block load in place of an even split, one Liberty read per process,
and starting the block run from the floorplan stage's database.

The planted-bug area of the budget SDC writer cannot plant a wrong figure.
The lines that print a budget figure offer no target to any operator, so a
fault in a figure, a sign or min for max can only come from ``budget.cpp``
in the ``core`` area. Row 13 swaps the input and output form of the package
ports' lines and is caught, and row 12 only rewords a comment and is listed
as equivalent. Of the lines left in the area, two would not build and one
more is a comment. ``tests/mutants/run.py`` does not pass
``PLANTESTS_PYTHON`` to make, so outside CI the Python with pytest must come
first on PATH.

Current design at 2560 nm
-------------------------

Every arrangement has to be laid out again on the mended RTL at 2560 nm.
Stack A and stack B before the drop have been, in both flows (run records
"Stacks A and B on the mended RTL at 2560 nm" and "Stack B's baseline dies
and both stacks after the drop at 2560 nm"), and stack A after the drop
too (run record "Stack A after the drop: baseline die tops and the
comparison at 03c139d"). Stack B's drop planner run is complete (f117687).
Its drop baseline was built again at 52b3560 (run record "Stack B after the
drop: the drop baseline rebuilt and compared at 52b3560"), and compared by
hand with the planner's figures of f117687, since the planner was not run
again and ``compare.py`` needs both runs' folders. There the planner meets
every comparison but the memory die's internal setup (below), and its
compute die lies above all five of the drop baseline's runs on setup and
hold (``make noise-drop-b``: 202.2 to 207.0 and 20.0 to 20.5 ps, planner
+208.8 and +24.4 ps). The planner's undriven inputs after the drop on stack
B were not read. At the drop baseline's block sign-off, 918 of the bank's
7089 compare points at the ``rtl`` check rest on 20000 random cycles, not on
a proof, and ``make equiv-points`` was not run on them. No rerun noise of
the banks and no planner rerun noise has been measured on the current
design.

Stack A's compute die internal setup is 24.3 ps behind the baseline's
reference run (+211.7 against +236.0 ps at the slow corner) and its memory
die's 4.0 ps behind (+421.0 against +425.0 ps). The baseline's lane rebuilt
at four other uncertainties (``make noise-a``) gave 235.1 to 251.9 ps, so the
compute die misses by 23.4 ps under the lowest of five runs, against 4.4 ps
at 80640 nm. At 80640 nm the cost was traced to the repeaters of the
pass-throughs that cross the planner's lane (see "Stack A runs"). On the
current design that is not the cause. The worst path of both flows is the
lane's register file read into a product register of element 1
(``u_lane3/u_core/u_rf`` to ``g_elem[1].product[25]`` for the planner,
``product[23]`` for the baseline). In the planner's run (28e952a, read
again at 0af354f with the same figures) the path takes 1006.9 ps of data
delay over 27 gates after the SRAM, three of them buffers (116.8 ps), and
the capturing register's clock comes 19.2 ps before the SRAM's. In the
baseline's (8b8a2db) it takes 979.5 ps over 26 gates, three of them buffers
(119.7 ps), with the capture clock 22.6 ps before the launch. So the
planner's data path is 27.4 ps longer over one more gate with about equal
buffering, and its skew 3.4 ps better, which puts the gap in the
multiplier's own logic delay after placement and repair, not in repeaters
or skew. Why the same logic lands slower in the planner's
lane was not traced further. The memory die has no rerun spread on this
design, so by the judging rule its setup is missed until one is measured.
Both internal hold figures are ahead of the baseline's.

After the drop (03c139d) stack A's compute die misses the internal bar on
hold by 0.5 ps: +23.5 ps against the drop baseline's five runs of 24.0 to
27.8 ps (``make noise-drop-a``; its setup, +249.2 ps, is above all five,
211.9 to 227.5 ps). The planner's worst hold path lies in the ``lsu``, from
the command queue's read pointer to the address of its queue SRAM
(``u_queue.rd_ptr[4]`` to ``addr_in[4]``), not on the interface. The
baseline's worst is in the ``lsu`` in its reference run (27.8 ps, a
response register into a receive buffer) and in lane 3's operation queue
into its register file SRAM in the two lowest rebuilds (25.2 and 24.0 ps).
The rerun noise rebuilds the lane only, so the ``lsu``'s own rebuild
spread, in which the planner's path lies, is not measured. No change aimed at it was built. The memory die meets the bar
after the drop: setup +312.4 against +307.6 ps, hold +25.3 ps on both.

The planner passes the routed clock check with thin margins: 0.3 ps on
stack A, 0.1 ps on stack B, 2.6 ps on stack B after the drop, 10.8 ps on
stack A after the drop. Stack A's banks' trees came 14 to 15 ps after the
estimate, which still takes the tree insertion measured on the 80640 nm
blocks. Stack B's first run at 2560 nm (2403612) failed the check by
20.4 ps on 810 of 1190 transfers, because its banks' trees came about 30 ps
after that estimate; with the insertion measured on that run's blocks the
second run (c2d34bb) passes it. A margin that thin leaves no room for the
trees to move between builds, as they have by up to 14.4 ps before. The
baselines fail their own clock check on the same designs (stack A 324
transfers, worst by 23.9 ps; stack B 1028, worst by 64.5 ps; stack A after
the drop 179, worst by 4.2 ps; stack B after the drop 304, worst by 16.2
ps). On stack A
the baseline's trees also moved from the figures in
``clock_trees.baseline.json``; on stack B the cause was not traced.

The baselines' die tops stop at the 20-pass limit with router markers
(stack A 48 and 2, stack B 763 and 2, stack A after the drop 78 and 0,
stack B after the drop 552 and 7), and
those with markers fail die-top sign-off's layout check on them. Stack
B's baseline ``lane_ft`` misses setup in its own final report (-24.2 ps) and at block sign-off (output setup, ``west0_fwd[34]`` to
``bond_fwd[34]``, 5 of 451 endpoints); that is the baseline's own figure,
left as it is, and no pending row can take it since the baseline's blocks
share their sign-off names with the planner's. After the drop its
``lane_ft`` misses setup in its own report by 2.2 ps.

Stack B after the drop misses the internal bar on the memory die: the
planner's setup is +64.5 ps (f117687), the drop baseline's +261.5 ps
(52b3560), 197.0 ps behind, against +323.2 ps for the planner before the
drop. Both flows' worst path is the same: from a write-data select register
in ``u_bank4`` (``_24295_``) to the ``wd_in`` pins of a store SRAM
(``g_store[0]``). The baseline drives it through seven buffers and eleven
logic gates in 909.4 ps; the planner's goes through 12 buffers that zig-zag
across the 71.7 um bank, into an SRAM whose clock comes 42 ps before its
registers'. The memory hold is ahead (+21.7 against +18.8 ps). At 80640 nm
the same die missed by 92.4 ps. The bank's rerun spread was not measured
(``make noise-memory-drop-b`` not run), but the gap is over four times the
largest spread measured in this project (43.0 ps). No change aimed at it
was built, and why the planner's bank places that select so far from the
SRAM was not traced.

The drop baselines' compute die tops route slowly. Stack A's (03c139d)
spent 45 minutes in global routing and 1 h 42 min on eight threads in its
20 detailed router passes, and stopped with 78 markers. Stack B's
(52b3560) took 31 minutes in global routing and about 3 h 30 min for its
20 passes on eleven threads beside the other runs, with 7595 markers left
after nine passes (stack A's had 2910) and 552 at the end.

The planner's ``bank`` meets hold in its own final report by 0.6 ps on stack
B (c2d34bb) and by 5.0 ps after the drop.

Die-top sign-off extracts the 440 nm die clock wires at the resistance of a
minimum-width wire, about 11 times the flow's SPEF, on every die of this
design (``signoff`` 1.6d). The late clock ramp makes the dies miss hold on
host inputs and output setup on bank outputs at die level, while flat STA
with the flow's SPEF meets them; these stand in ``signoff/pending`` as
``tool:`` rows. Flat STA (``make sta``) lists the package ports in
``package.tsv`` with their slack as information; it does not judge them.
The reset wire ``rst_core_n`` is one bare wire from its package pin to every
partition, and misses the blocks' 120 ps slew limit on every planner compute
die (stack A 249.3 ps, stack B 339.4 ps, stack A after the drop 249.7 ps,
stack B after the drop 319.5 ps at SS), and flat STA reports it too (6
pins at the slow corner on stack A, 7 on stack B). That is a real
miss of the die tops, listed in the pending list; no buffer or wider wire
was tried.

The chain removes a hardened block whenever the floorplan inputs of its
master change, which includes any edit under ``flow/block``, comments and
the README too. That is how the planner's stack A blocks of 28e952a were
lost before their IR, die-top sign-off and point proofs were run; those ran
on the planner built again at 0af354f, whose figures equal the first run's.

Stack B and the netlist drop
----------------------------

This section and "Stack A runs" hold the items of releases 2.0 and 1.3, on
the RTL before its two mends and the 80640 nm tiles. Their figures are not
those of the current design, which is under "Current design at 2560 nm";
the flow weaknesses they name still stand unless that section says
otherwise.

The routed clock check of stack B passes in the fourth run (fd36ac7), with
5.5 ps to spare on ``d2d_lane2_bank_ready`` (94 ps allowed, 88.5 routed).
The second and third runs had missed it by 2.7 and 2.6 ps with a 10 ps
uncertainty, because the banks arrived 7.8 to 13.1 ps after the floorplan
estimate. The fourth run takes 15 ps, and its banks still arrive 3.7 to
8.9 ps late at the slow corner. ``make tree-figures`` on the fourth run's
routed blocks gives trees within 1.4 ps of the file's figures (``lsu``
164.9, lane 148.7, bank 151.9 ps at the slow corner, against 166.3, 149.7
and 153.0), so the banks' lateness lies in the die-level part of the
estimate (the memory die's entry, its clock wire and the ramp at the bank
clock pins), which was not traced further. The margin rests on the
uncertainty.

Block sign-off of stack B is met in the fifth run (f0aeef6), after four
attempts: every block of stack B and of stack B after the drop passes its
19 checks, and every block's own final report meets setup and hold. The
second run's ``bank`` had missed hold by 43.6 ps (fixed by the corner
ratio), the third run's ``lane_ft`` output hold by 7.9 ps (fixed by the
split by bounds, design review row 22), and the fourth run's ``lsu`` output
setup by 0.4 ps and its ``bank`` hold by 1.5 ps. The ``lsu``'s misses, and
those of the drop at fd36ac7 (setup -7.2 ps on ``cmd_flit[48]`` and -4.4 ps
on ``rsp_flit[4]``), came from hold buffers that repair after the tree left
far beyond the need (+93 to +105 ps of hold at sign-off on those paths).
The block flow now takes them out once they are legalized (run record "Hold
buffers beyond the need"). Why the flow's repair over-buffers is not known:
on the same database in a fresh session, repair of the same endpoints put
in four buffers where the flow had put six, and after the flow's repair the
fourth run's database read fresh had a worst setup of -212.2 ps at the
tree, although repair keeps a 15 ps setup margin. The trim repairs the effect, not the
cause. The ``bank`` passes with 2.1 ps of hold (1.2 ps after the drop), on
the budgets of the fourth run. No change was aimed at it, so that margin is
as thin as before, and a hold and setup ECO after detailed routing is still
not part of the flow. One was tried twice at fd36ac7 on the ``bank`` and
did not work (guide errors on untouched nets in a session of its own, and
unrouted nets as the flow's ``POST_DETAIL_ROUTE_TCL``).

The hold trim does not check that a removed buffer's load pins still meet
setup after the put-back buffer is legalized, since the put-back sits at
the old buffer's place and the placement pass that follows moves it by a few
sites only. Its put-back buffers and the port buffers at far pins take a
name with a number that ``insert_buffer`` appends, not their own count. The
port buffers are placed at the pin centre off the site grid and legalized
by the next placement pass. The port buffer step stops with a Tcl error if
``BLOCK_CLOCK_PORT`` is unset, which the flow always sets.

The stack B lane's pass-through output that missed slew after the drop at
fd36ac7 (``ft_bank_rsp_flit_w3[27]``, 124.2 ps) was driven over 79 um by one
buffer, because global placement had put it beside the pass-through's
input, and ``repair_design`` buffers no net whose load is a port (102 such
nets found and none repaired on that block). The block flow now puts a
buffer at the pin of such a port, and the stack B ``lane_ft`` after the
drop passes sign-off's slew check at f0aeef6.

Stack A after the drop was planned again at fd36ac7 (the corner ratio, the
split by bounds) by replaying a plan-only run of that commit. Its
``lane_ft`` failed sign-off's slew check on ``ft_bank_cmd_flit_e2[19]``
(120.2 ps), and its run at f0aeef6, with the hold trim and the port buffers
at far pins, failed the routed clock check by 0.0 ps on
``d2d_lane3_bank_ready`` (99.0 ps routed, 99 allowed), with the banks'
clock arriving 8.8 to 11.0 ps after the floorplan estimate. Stack A's
planner clock uncertainty was raised from 10 to 15 ps, as stack B's had
been for the same reason (f340e6b). The results of the f0aeef6 run, and of
a first run at fd8bc77, were lost with the machines they ran on.

``make release-drop-a`` at 8a1f18a (run record "Stack A after the drop with
the hold trim, and its clock uncertainty") rebuilt both flows after the
drop. Every bond port meets both corners, the clock check passes with 7.9 ps
to spare, every block of both flows passes sign-off, and the length is
66.9% below the baseline's. The memory die's internal setup is 64.3 ps
behind the drop baseline's (+348.7 against +413.0 ps), on a ``u_bank3``
path into a store SRAM in both flows, and its internal hold 1.2 ps behind
(+24.7 against +25.9 ps). The drop baseline's ``bank`` rebuilt at four
uncertainties spreads the memory die's figure over 43.0 ps (370.0 to 413.0
ps; run record "Rerun noise of stack A's memory die after the drop"), and
the planner's figure lies 21.3 ps below the lowest, so the memory die misses
the internal setup bar after the drop. Its hold lies inside the baseline's
spread (23.3 to 26.0 ps). About 18 ps of the gap is the ``bank`` tree's
skew: the planner's SRAMs are clocked 29.2 ps before the launching register,
the baseline's 10.8 ps, because the tree builder puts the SRAMs on a macro
tree of their own that the block flow does not balance against the
registers. The rest lies in the data path through the check-bit encoder and
a net fanned out to all four stores. Balanced to the baseline's skew, the
planner's path would read about +367 ps, still under the baseline's lowest
run, and the same tree change would move the baseline's bank too, so the
tree alone does not close the gap. No change was built or run for it, so
this is not the three attempts after which a target stays missed.

Stack B's baseline ``lane_ft`` rebuilt at 894126e fails sign-off's routing
and LVS groups on three such shorts (``bond_ret_tie[23]``,
``west2_fwd_tie[32]`` and ``west2_fwd_tie[5]``); stack A's rebuilt baseline
blocks pass. Stack B's baseline ``lane_ft`` failed the same groups with
29 M7 shorts between VSS and tie-low pins (``west2_fwd_tie[32]`` at 52.752,
1.440 um and others), at 0916587. Its 1280 nm slot columns put pins on the
M7 tracks of the supply straps, which the router then shorts. The
baseline's ``lsu`` and ``bank`` pass. The c1a625d rebuild gave the same
block figures and was not judged again. The drop baseline's ``lane_ft``
(8a1f18a) fails the same two groups on two such shorts
(``east0_ret_tie[0]`` and ``east3_ret_tie[16]``); its timing passes.

Stack B's baseline die tops do not converge. At 0916587 the compute die
had 85 markers after 64 passes (about six hours) and the memory die had not
finished. The baseline stops the router after 20 passes and leaves 108
markers on the compute die and 7 on the memory die (c1a625d), and 89 and 0
after the drop (8a1f18a), which count as the baseline's and are no bar of
the planner's.

Stack B's drop baseline was rebuilt at 8a1f18a (``make drop-baseline-b``,
run record "Stack B's baseline after the drop"), with the block flow of the
planner's drop run at f0aeef6. Against it the planner's compute die meets
the internal bar after the drop (+250.1 against +241.1 ps setup) and the
length is 63.5% below, but the memory die's internal setup is 92.4 ps
behind (+320.1 against +412.5 ps). That baseline's bank was not rebuilt at
other uncertainties; the gap is over twice the largest spread measured on a
bank (43.0 ps, stack A after the drop), so the bar is taken as missed. The
worst path is the same kind as stack A's after the drop (a write queue read
pointer into a store SRAM). Before the drop the memory die met the bar on
both stacks; after it the baseline's figure rose by 52 to 70 ps and the
planner's fell by 12 to 29 ps. Why the drop moves the two flows' banks
apart was not traced beyond the tree skew named above.

Internal timing is judged against the lowest of the baseline's runs: the
reference run and its rebuilds at four clock uncertainties (``make
noise-a``, ``noise-b``, ``noise-memory-a``, ``noise-memory-b``,
``noise-drop-a``, ``noise-memory-drop-a``). The planner's figure meets the
bar when it is at or above that lowest figure, or above the reference run
where no rebuilds were made. Release 1.3 and the first 2.0 records also
accepted a figure whose gap to the reference run lay inside the spread; that
reading accepted planner figures below every baseline run and is no longer
used.

Both baselines before the drop were rebuilt with the 2.0 block flow at
894126e (run records "Stack A's baseline with the 2.0 block flow, and both
flows' rerun noise" and "Stack B's baseline with the 2.0 block flow"), so
the comparisons before the drop no longer cross the block flow change.

Stack B's compute die misses the internal bar on setup and hold. The
planner's run of f0aeef6 reads +211.1 ps setup and +18.1 ps hold; the
rebuilt baseline's five runs read 249.3 to 251.8 ps and 20.5 to 21.0 ps, so
the planner is 38.2 ps under the lowest on setup and 2.4 ps on hold. The
c1a625d baseline had read the same +18.1 ps hold. Every worst path is a
lane's register-file read into a product register. The planner's fourth run
(fd36ac7) read +240.8 ps with the same budgets and pins: its register
file's clock arrived 17.7 ps earlier and its data path took 12 ps less, from
another placement and tree (the fifth run's flow puts 93 buffers at the
lane's port pins). The planner's lane of stack B was not rebuilt at other
uncertainties, so its own spread there is not known. The cause is taken up
under "Stack A runs" (the pass-throughs crossing the lane). No change aimed
at it was built or run. Stack B's memory die before the drop is ahead of
the rebuilt baseline's reference run (+349.2 against +344.0 ps setup,
+20.1 against +19.4 ps hold): met. After the drop the compute die reads
+250.1 / +22.6 ps (f0aeef6), ahead of the drop baseline's one run (+241.1 /
+16.2 ps, 8a1f18a): met. Stack A's compute die after the drop (+241.5 /
+19.8 ps) lies 0.6 ps above the lowest of the drop baseline's five runs on
setup (240.9 to 263.5 ps) and above it on hold (16.1 to 19.4 ps): met, by a
margin smaller than any spread measured (run record "Rerun noise of stack
A's compute die after the drop").

Stack A's compute die before the drop misses the internal bar by 4.4 ps on
setup and 0.8 ps on hold. The planner's run of 8a1f18a reads +229.3 /
+21.3 ps; the rebuilt baseline's five runs read 233.7 to 254.6 ps and 22.1
to 23.4 ps. The planner's own lane rebuilt at the four uncertainties
(``make noise-planner-a``) reads 209.6 to 229.3 ps, all five below all five
of the baseline's, with the means 19.0 ps apart (223.8 against 242.8 ps),
as at 5518ed9 (19.2 ps). The planner's hold runs (21.3 to 24.3 ps) overlap
the baseline's, and only its reference run lies under the baseline's
lowest. The memory die meets the bar: +361.1 / +24.6 ps against the rebuilt
baseline's 357.5 to 420.1 / 22.9 to 25.8 ps, a setup spread of 62.6 ps, the
largest measured on any die.

Three routers of one run at a time is what this 47 GB machine holds with
room to spare. One block's detailed router peaks at 6 to 7.4 GB, and nine of
them beside two die routes made the kernel kill the baseline's ``lane_ft``
of stack B in detailed route (0916587). Its rerun started again from
synthesis, because the ORFS steps before the kill were redone by date. Four
full flows at once need a swap file beyond the machine's 47 GB.

Stack A runs
------------

Figures below come from the release run of commit 5518ed9 at 2880 nm
("Stack A with each flow's own clock trees") unless another run is named.

The planner's blocks pass block sign-off's timing with little hold to spare
on their interface ports. In the 5518ed9 run the ``bank``'s worst is output
hold on ``rsp_flit[9]`` at +0.7 ps (output minimum delay 57 ps), and the
``lane_ft``'s is +1.4 ps on the pass-through to ``ft_bank_cmd_flit_b[3]``.
The final ORFS report of the same ``bank`` read -1.2 ps on ``rsp_flit[9]``
(TNS -2.5 ps). The stock final report reads the block's SPEF once without a
corner, which leaves the fast corner on other parasitics. Read once for each
corner, the same SPEF gives sign-off's figures exactly on the CI ``bank``
(18.46 ps worst hold, against 16.04 ps with one read; run record "Block
flow: the final report's parasitics"), and the block flow now writes its
final report that way. The 5518ed9 ``bank`` was not read again. In the
runs of 8a1f18a every planner block of stack A, before and after the drop,
meets hold in its own final report (worst +7.3 ps, the ``lsu`` before the
drop) and at sign-off (worst +6.2 ps, the same ``lsu``); the two timers
differ there by 0 to 1.4 ps on hold. The flow's
hold repair stops within about 2 ps of the
budget on these ports, and the hold ECO finds no buffer that fits within
the 15 ps setup margin. A change of a few ps in a port's minimum delay
decides the verdict: with the 20 ps uncertainty of the f0b8701 run the same
ports failed sign-off by 4.6 and 2.2 ps. This was the sixth attempt at the
timing bar: 1.0 planned from a low clock estimate, its second pass missed
setup and hold in the blocks, 1.1 met the die-level bar but missed block
hold by 3 to 11 ps, 1.2 met block hold but missed the clock check by 0.2 ps
and one pass-through's setup by 4.1 ps, and 1.3 met the clock check but
missed block hold by 2.2 and 4.6 ps.

The ``lane_ft`` pass-through that missed setup in release 1.2 now passes two
port buffers, 42.4 ps against its 57 ps window (the block flow removes a
``u_ft_N`` between two port buffers). A pass-through that short has a
window of 15 to 57 ps here, so two SLVT buffers sit near its fast end.

Internal setup WNS of the compute die is 13.7 ps behind the baseline's
(+227.2 against +240.9 ps at the slow corner), and the memory die is level
(+360.6 ps in both). In both flows the compute die's worst internal path is
a lane's register-file read through the multiplier into a product register;
no pin, port buffer or budget of the plan is on that path. The routing seed
does not change this OpenROAD's result, so ``make noise-a`` and ``make
noise-planner-a`` rebuild each flow's lane with the clock estimate's
uncertainty moved by 1 to 2 ps (run record "Rerun noise of the compute
die's internal setup"). Over its five runs the baseline's figure spreads by
20.6 ps (236.6 to 257.2 ps), so the gap to the reference run lies inside
its rerun noise, which release 1.3 took as met; judged against the lowest
baseline run, as 2.0 does, it is missed (see "Stack B and the netlist
drop"). The planner's five runs stay
within 3.6 ps (225.4 to 229.0 ps), all below the baseline's lowest, 19.2 ps
under its mean. That is a steady cost of the planner's lane, not noise. On
the release's lanes the product registers are on average 10 ps worse in
the planner's (85 of 128 endpoints), the clock skew from the register-file
SRAMs to those registers is the same in both, and the planner's worst path
is geometrically shorter, so the cost lies in buffering and sizing that
neither flow repairs at over 200 ps of slack. Hardened with no budget file
at all, the planner's lane came out at +233.0 ps on the same two endpoints
of element 0 and the baseline's at +264.6 ps, while their product endpoints
differed by only 2.7 ps on average. The budgets are therefore not the cause,
and what remains is the pin placement under the bumps and the planner's
feedthrough wrapper. Hardened from one netlist and wrapper at c1a625d with no
budget, the planner's lane gave +196.0 ps with its own pins and +226.3 ps
with the stock pin placer, and element 0's product path 51 ps more, in its
data path, with the same clock skew (run record "The planner lane's
internal cost: pins or wrapper"). That swap moved every pin of the lane: the
bond pins under the bumps and the pass-through edge pins too, so it rules
out the wrapper but does not separate the two kinds of pin. A count of the
routed lanes' cells (run record "The planner lane's internal cost: pins or
wrapper", last section) finds the core logic of equal size in both flows
and about 600 more cells outside it in the planner's lane (2036 against
1429 at 8a1f18a and 894126e): 350 wire repeaters against 8, 130 port
buffers at far pins against 6, and 688 of those cells within 10.5 um of the
west and east edges against 103, all in the bands below and above the
register-file SRAMs where the product registers sit. They repeat the
pass-throughs, which enter and leave the planner's lane by edge pins facing
the next lane and so cross the whole tile, while the baseline places its
pass-through ports next to each other and runs its hops on the die top. The
likelier cause is therefore the pass-throughs crossing the lane, a choice
of the planner's feedthrough plan; this is read from cell counts, and no
run has moved the edge pins alone. Placing the pass-through edge pins at the
SRAMs' heights, where their wires can run over the SRAMs on M5 to M7, would
test it; it was not built. ``flow/sta/lane_cells.py``, which makes those
counts, has no test of its own.
Each figure is one run, and the same hardening with the planner's pins gave
+233.0 ps at 64c7e0d, 37 ps from this run's, which is not explained. The planner's ``lsu`` came out 55.4 ps below the baseline's at
block level in this run (307.9 against 363.3 ps), which does not set the
die's figure. About 46 ps of it are two hold buffers that the hold repair
after the tree put on its worst setup path, for an internal hold path into
the same register that the baseline's block met without them.

The block flow's margins were set in release 1.1. A hold margin of 10 ps
with a 15 ps setup margin (ba854fa) met setup in every block but left the
baseline ``lsu`` at -1.8 ps hold after routing, because hold came out up to
12 ps worse after detailed routing than at global route. The flow repairs
hold to 20 ps and keeps the 15 ps setup margin.

The die tops have no cells, so their long nets are not buffered. At the die
level 9 pins of the planner's compute die exceed the 120 ps slew limit at
the slow corner (4 at the fast); the baseline's compute die has 1119 (101 at
the fast), mostly on its die-top feedthrough hops, and its memory die 42. The die
clocks no longer exceed the limit, since they run 440 nm wide.
In the stack A runs of 8a1f18a the planner's compute die has 8 such pins at the
slow corner and 4 at the fast, before and after the drop, and its memory die
none; stack A's drop baseline has 1158 and 117 on the compute die and 115 at
the slow corner on the memory die, stack B's drop baseline 1728, 159 and
100. No bar asks for die-top slew, so no run was spent on it.

The wide die clock's area capacitance is not extracted. The ASAP7 extraction
rules hold one width a layer, so the die-top extraction scales the
resistance of each rule net by minimum over rule width and keeps a
minimum-width capacitance, which makes the driver delay and ramp optimistic
by an amount we have not measured.

The compute die grid misses its 10 mV share at the design figure of
3.6 W/mm2 in both runs (17.0 mV on VDD, 19.7 mV on VSS), while every path
meets 35 mV at that figure. With OpenSTA's power, which puts more than the
design figure on the ``lane_ft``, the compute die grid drops 20.9 / 24.3 mV
(baseline) and 21.1 / 24.4 mV (planner), and the VSS path through the
``lane_ft`` reaches 35.9 mV (baseline) and 35.3 mV (planner). The memory die
grid (0.12 mV), the bond estimate (0.34 mV) and the partition grids (at most
4.9 mV at the design figure) pass.

``make signoff-dies SIGNOFF_RUN=planner|baseline`` gives each die top to
``signoff`` with its partitions as hardened blocks, for the timing, logic and
layout groups. Its GDS is streamed from the routed die top with the
partitions' own layouts, and no DRC or LVS deck runs on it, so the die tops'
layout is judged by the router's DRC and ``check_antennas`` on the die-top
nets. On every die of the 5518ed9 release run, logic passes (equivalence and
RTL 3 of 3, the reset taken as scheme "other" and not verified) on a copy of
the routed database without the pads, and layout passes placement, macros,
grid and routing. Timing stays open, and flat STA (``make sta``) remains its
judge. ``signoff`` extracts the 440 nm die clock wires with the resistance of
a minimum-width wire (``clk_core`` 4362.8 ohm against 396.6 ohm in the die
flow's SPEF), which costs the planner's compute die 20.7 ps of hold at the
fast corner and its memory die 18.7 ps of output setup at the slow corner.
It also cannot count port budgets from the partitions' clock arrival, has no
place for the port buffers inside the partitions, and its extractor stops on
a port pin inside a pad pin (ODB-0420), which is why timing reads the copy
without pads. These are ``tool:`` rows in ``signoff/pending``. The compute
die's reset ``rst_core_n`` misses the 120 ps slew limit at every partition
(285.5 ps at ``u_lane3/rst_n``), as flat STA also reports, and the package
clock and reset feeds are taken as driven by a BUFx24, an assumption above
the BUFx4 that the port bar allows. The ``levels`` check was tried once and
fails, because the blocks' own runs use ``--only`` and so say PARTIAL, never
PASS.

Block sign-off, the bank's point proofs, and the planner's drop analysis
and die equivalence ran as single targets in the release clone of 5518ed9 as soon as
their inputs were done, because ``make release-a`` runs them only after both
flows have finished. The die tops' sign-off (``make signoff-dies``, fe2502c)
and the rerun-noise rebuilds (``make noise-a`` at 74c2130, ``make
noise-planner-a`` at 0c0af36) ran later in the same clone on its 5518ed9
results, since the block and die flows are unchanged between those commits.
``make release-a`` now runs the die sign-off and ``make rebuild-all`` the
noise rebuilds, but no release run has gone through them yet. The die route now keeps the pads' COVER BUMP
class, which only the reduced stack in CI and one memory die rerouted by
hand have been through.

The stage digests of the planner chain include ``build/stack/STACK/netlists``,
where the hardening step also writes each wrapper's netlist. After a wrapper
changes, the next run redoes the die floorplans and exports once (about three
minutes), and they come out the same.

The hardening step splits its cores by the number of masters in the list,
not by the number that must be hardened again, and rounds down, so
``NUM_CORES=5`` gives each of stack A's three masters one thread. At
0af354f that took the planner's blocks 200 minutes to harden, most of it in
detailed routing.

The bond is analysed only by an estimate (pad current times an assumed
1 ohm).

``signoff``'s check ``rtl`` leaves a few of the ``bank``'s points
undecided and passes them on random simulation. On the current design it
leaves three in each flow's stack A ``bank`` (on the planner's, bit 21 of
the write data of three of its four SRAMs), and ``make equiv-points`` proved
all of them. ``make equiv-points`` proves them without
the check's conflict limit, but it runs outside CI and rests on the check's
own pairing of registers. The die equivalence check trusts each block to
match its master and wrapper. The drop runs are checked with the check bits
on (``CHECK_BITS=1``).

The die equivalence check plants a swap of two bits of a partition's input
bus and requires it to be refused. On stack B's drop baseline (8a1f18a) the
first such bus was the lane's ``bond_ret``, both of whose bits are driven by
the wrapper's tie outputs, so the swap changed nothing and the planted
check failed while both dies equalled their RTL. The planter now leaves out
nets driven by a tie output (the baseline's ``NAME_tie``, the planner's
``d2d_tie_lo``) or a tie cell; run again with it, the same die refused the
swap of ``east0_ret[0]`` and ``[10]``. ``make equiv-test`` has a case whose
first bus takes two tie outputs, which fails with a planter that misses the
planner's tie name. A constant that reaches a bus through a pass-through of
another partition is not recognized, and the planter would still swap two
such bits.

``signoff`` cannot judge power or static drop of a block, because no bench
drives a single block (``signoff/pending``). The function and project groups
were not run. DRC of a block is a sample of 36 of its 64 windows, and LVS
traces metal and vias only, because ASAP7 has no LVS deck. No bench drives a
die top alone either, so the die tops' power and ir are open too.
