Specification
=============

``d2dplan`` plans the die-to-die interface of a face-to-face stack at
floorplan, after the partitions are placed and before they are hardened. For
every bit that crosses the bond it picks one bump site that exists on both
dies, places the partition pin under that bump on each die, chooses the
partitions a link passes through, and splits each transfer's clock period
between the two dies. All instances of a master share one pin plan, so every
decision is made in master coordinates and has to hold in every copy.

The planner reads the bump plan and one floorplan export per die, and
optionally the decision file of an earlier run. It writes the planner output
folder. The layout of every file is fixed in "Data formats" and is not
repeated here. This document gives the rules the planner applies, the
refusals, and the test stack with the figures derived for it.

Frames and orientation
----------------------

Lengths are integer nanometres and times integer picoseconds. The master,
die and assembly frames, the instance orientations and the 3Dblox die
transforms are those of "Data formats", section "Units and frames". The
assembly frame is the compute die's frame.

Every frame change here is a pair of axis mirrors plus a translation, because
instances are mirrored and never turned, and the die flip is itself a mirror.
A bank instance on the memory die therefore reaches the assembly through two
maps. For the stack A memory die (MZ_MY, width 286720 nm, loc (81920, 0)) an
R0 bank at die origin (ox, oy) maps its master point (u, v) to
(368640 - ox - u, oy + v), and an MX bank maps it to
(368640 - ox - u, oy + H - v).

The planner accepts these orientations and refuses the rest:

============== ============================ ===================================
item           accepted                     refused
============== ============================ ===================================
bottom die     R0, bonding face up          any other
top die        MZ_MY or MZ_MX, face down    R0 (faces away), MZ (a mirror
                                            image no die can take), any other
instance       R0, MX, MY                   R180 and every 90-degree turn
============== ============================ ===================================

MY instances are accepted but are of little use in an east-west row. Two
neighbours in R0 and MY meet master-east to master-east, so a pin on the shared
edge faces the same master port in the other copy. A directional signal cannot
pass that edge, because the one port would have to be an output in one copy
and an input in the next, and the planner gives such an edge no capacity.
Rows of abutted copies must alternate R0 and MX instead. Each shared edge then
pairs master-east with master-west, and a channel that enters a tile at height
y leaves it at H - y.

Lattice, tracks and supply sites
--------------------------------

The bump lattice is square with pitch p and one centre at the bump plan's
``lattice_origin_nm``. The pitch must be a multiple of 320 nm, the least common
multiple of the M7 track pitch (64 nm) and the M8 and M9 pitch (80 nm). Site
(i, j) is the lattice point ``origin + (i p, j p)`` in the assembly frame. A
bump plan with a supply pattern of period (Px, Py) marks site (i, j) as a
supply site when ``(i mod Px, j mod Py)`` is listed.

Every master must be a whole number of supply periods wide and high
(``W mod (Px p) = 0`` and ``H mod (Py p) = 0``), and every instance footprint
must start on a lattice cell corner, half a pitch from a lattice centre. With
these rules every instance of a master sees the lattice at one master-frame
position. The planner checks this per instance in three ways, each against the
first instance of the master in name order:

* the lattice phase, the master-frame offset of the nearest lattice centre to
  the master origin;
* the supply phase, the supply class of every master-frame site;
* the track phase, the offset of the pin layer's tracks in the master frame.

A failure names the instance and the residue, the difference from the first
instance. The supply pattern must map onto itself under every orientation in
use. The stack pattern (VDD at (0, 0) and (0, 3), VSS at (2, 1) and (2, 2),
period 4 x 4) swaps rows 0 and 3 and rows 1 and 2 under MX, so it holds in R0
and MX copies when H is a multiple of 4p. It does not hold under MY.

Sites and bond regions
----------------------

Each lattice site over a partition is classified in that partition's master
frame:

============ ================================================================
class        rule
============ ================================================================
outside      the pad square (side ``pad_nm``) is not wholly inside the
             master's footprint
supply       the site is a supply site
poor         the pad square overlaps an SRAM blockage of the master
clear        every other site
============ ================================================================

The SRAM macros block only M1 to M4, so a pin over an SRAM can still be
placed, but its route has to detour. Such a site is poor. Poor sites are never
counted as capacity. A bit is placed on one only when its region has no clear
site left, and it then gets the reason ``blockage``.

A bond pair is a compute instance and a memory instance whose footprints
overlap in the assembly. Its map is the transform from the compute master
frame to the memory master frame, of the form (u, v) to
(sx u + tx, sy v + ty). A bond region is the set of bond pairs with the same
two masters and the same map. A site of a region is clear only when it is
clear in both masters, so the intersection over both dies and every pair of
the region is taken by construction.

The pins of a bit are placed once per master. The bits that meet the same pair
of master ports at the bond, one per instance pair, form one master link, and
the master link must bond in a single region that contains every one of its
instance pairs. A link whose instance pairs fall in different regions is
refused, and the message names two of the pairs and the residue between their
maps, the difference (tx, ty) of the second map from the first.

A master port can bond through pairs of different regions. In stack B every
bank's LSU link ports sit at one site of the bank frame in the LSU link
strip. Over bank 0 that site lies in the ``lsu`` (pair ``u_lsu``/``u_bank0``,
map (143360 - u, v)), and over bank k it lies in lane k - 1 (the pair of
lane k - 1 and bank k, map (122880 - u, 71680 - v)), where the
link enters by the lane's feedthrough bond port. The pin of a bit is placed
once per master, so every master port that a bit bonds through is tied to its
partner ports by the pairs' maps, and the tied ports form one unit whose site
is chosen once: a site of the first port is a candidate only when its image
under every tie is a valid, non-supply site of that master, and the cost sums
over every pair. A unit whose ties close a loop with two different maps
cannot have one plan and is refused with the residue between the maps.

Two arrangements show the rule. In stack A, lane k and bank k take the same
orientation, and every (lane k, bank k) pair has the map (W - u, v), so the
four pairs form one region. If the memory die were moved by dy along y instead,
the R0 pairs would map v to v - dy and the MX pairs v to v + dy. The lane link
would then span two regions with residue (0, 2 dy) and is refused. A move
along x is harmless, because MX does not change x, and this is how stack B
offsets its memory die.

Routes and feedthroughs
-----------------------

Partitions of both dies form one graph. An abutment edge joins two neighbours
on the same die, with a capacity of the edge pin positions that both sides
hold under the rules of "Pins". An edge where a master faces itself has no capacity for a
directional signal. A bond edge joins the two masters of a region, with its
clear site count as capacity. Each link (the bits of one die-top bus, with one
source and one sink instance) takes a path from its source to its sink with
exactly one bond edge.

A route's cost is its estimated wirelength, plus its feedthrough count times
the number of instances of each master crossed, because every instance of a
master gains the ports. A route whose estimated delay does not fit the
transfer budget (see "Budgets") is not a candidate. Routes are chosen by an
exact search over the candidates with rip-up, which is cheap at tens of links.

Feedthroughs in a row of copies use numbered channels, so that one netlist
serves every copy. For links that run east away from their source, the link on
west channel 0 goes to the bond pin, and the link on west channel i leaves on
east channel i - 1. Links that run back toward the source use the same channels
the other way: the bond pin drives west channel 0, and east channel i - 1
drives west channel i. In stack A the LSU link to bank k enters lane 0 on
channel k and reaches the bond in lane k on channel 0. Port names of channels
are the planner's choice but are recorded in the decision file and kept on
replay.

A channel output that carries nothing in some copy is left unconnected there.
A channel input must not float, because it feeds a buffer in every copy. The
die top has no rows for tie cells, and a constant in its netlist is a net that
the router refuses. So the wrapper drives a tie-low output beside every channel
input that some copy leaves unused, and in those copies the die top joins the
input to its tie output by a net of two pins. In stack A lane 1 ties one
forward and one return channel (76 inputs), lane 2 two of each (152) and
lane 3 three of each (228), while lane 0 uses every channel. Every input gets
a tie output of its own, because one tie output per copy would make nets of
up to 229 pins along the lane edges.

A bond input is tied the same way when some copy leaves it without a mate.
In stack B the LSU link of bank k + 1 bonds over the east strip of lane k,
and lane 4's strip has no bank above it, so lane 4's bond inputs of that
strip (38 per lane master) would float. The wrapper drives a tie-low output
beside each of them, whose pin lies two M7 tracks east of the bond pin inside
the same pad square, and in lane 4 the die top joins each pair.

Pins
----

A bond pin is an M7 pin on the M7 track nearest the bump centre, inside the
pad square. Edge pins of two abutted partitions face each other across the
shared edge at the same height in the die. They are set back from the edge
onto the two M7 tracks nearest it whose pins lie at least half an M7 track
pitch (32 nm) inside the tile, at x = 71.568 and 71.632 um on the east side of
a 71680 nm tile, well clear of the bond pins of the last bump column (70.416
um), and the die top joins each facing pair by a short M8 bridge, which is
the only die-top signal wire allowed between neighbours. A pass-through port
gets no port buffer, and the block's repair step buffers the wire as its
length needs.

On a side that runs parallel to the M7 tracks (west and east), edge pins sit
on positions half a step apart, counted from the middle of the side. The
outer track takes the even positions and the inner track the odd ones. Pins
on one track are therefore a full step apart, every inner pin lies half a
step from its outer neighbours, and no two edge pins of a side share a
height. The bridge to an inner pin then passes the outer track between two
outer pins instead of over one. Positions are counted from the middle because
MX takes a point at height y on a side of length H to H - y, which keeps both
the positions and their parity. On the south and north sides the tracks cross
the edge, and a pin may sit on every second track.

Edge pins must also keep clear of the die top's M8 supply stripes. The die
top draws a 320 nm M8 stripe across the whole die, centred on every gap
between two bump rows (a row centre plus or minus half a pitch) where the
supply pads of the rows beside the gap on that die carry one net only. The
planner finds these gaps from the supply bumps it writes into each die's bump
map. An edge pin that is bridged in some copy must keep its whole length,
plus the M8 spacing and half the bridge width, out of every stripe in that
copy.

The tie pin of a channel input sits two M7 tracks (128 nm) further from the
edge than the input's pin, at the same height, so an outer input's tie lands
on the third track and an inner input's on the fourth. Each of those tracks
keeps the full step between its pins. In a copy that leaves the input unused,
the die top joins the pair with an M8 jumper at the pin height, inward from the
pin where no bridge runs. A tied input must therefore clear the stripes in
every copy, not only where it is bridged.

.. table:: Edge pins

   =========================== ==== ===============================================
   item                        nm   rule
   =========================== ==== ===============================================
   step                        384  six M7 pitches, so pin ends on a track keep 192
   pin length                  192  six M7 widths
   position pitch              192  half a step
   corner margin               256  four M7 pitches from a corner to a pin centre
   stripe width                320  as the die top draws it
   bridge clearance            60   M8 spacing 40 plus half of a 40 nm bridge
   least distance to a gap     316  160 + 96 + 60, pin centre to the gap line
   =========================== ==== ===============================================

The positions left in every copy that has a neighbour on a side are that
side's capacity in the route search. A 71680 nm stack A side has 371
positions between its corner margins. The stack supply pattern puts a stripe
on every gap between rows 3 and 0 (VDD) and between rows 1 and 2 (VSS) of a
period, one every 5120 nm, and each of the 13 stripes inside the tile takes
the three positions within 316 nm of its gap. That leaves 332 positions for the 304 pins of
the lane's west side and the ``lsu``'s east side (four LSU links of 76 bits).

When the links need more pins on a side than it holds, the plan is refused
with this message:

``link <link>: the <side> edge of master <m> holds <n> edge pins, <k> needed``

When a facing pin finds no free position that suits its partners in every
copy, the message is this one:

``master <m>: no free <side> edge position lets port <port> face its neighbours in every instance, <t> of <n> positions taken``

On replay a kept edge pin that breaks one of these rules is placed
again like a new one, and ``report.txt`` lists the move.

Bits are assigned to sites by a min-cost matching in each region. The cost of
a site for one instance pair is the Manhattan distance from the site to the
bit's register on the compute die plus that to its register on the memory
die, where a link entering through a feedthrough counts from its entry pin.
The cost of a master link bit is the sum over its instance pairs. A small term
that keeps a bus together is added inside the matching and is not reported.
Register locations come from the quick placement of a copy of each master.

Budgets
-------

Every bond signal is registered on both dies, and each transfer must fit one
period T of the common clock, including the bond delay b and the skew
allowance s between the launching and the capturing instance (see "Clock
arrival and skew" below). For a transfer launched on die L and captured on
die C, the planner estimates each side's stage delay from the register to the
bond pin:

``e = register_delay + wire_delay x (route length in um) + feedthrough_delay x (pass-throughs)``

The route length runs from the register location through every edge pin to
the bond pin. It is the sum of the Manhattan lengths inside each partition,
from the register or entry pin to the exit or bond pin, and the short hop
between two facing edge pins is not counted. Every pass-through on that die's part of the path counts, the
one from the bond pin to the edge of the partition where the link crosses
included, because each is at least one buffer stage once the partition is
built. The time left, ``A = T - b - s``, is split in proportion to the
estimates. The hold requirement ``h = s + hold_margin`` is split in proportion
to each side's data-path estimate ``p``, which is ``e`` without the capture
register's ``register_delay``: that term stands for the capture register's
setup time, which is no delay on the data path, and a stage's shortest delay
grows with its longest:

==================== ==============================================
share                value
==================== ==============================================
launch setup share   ``dL = floor(A eL / (eL + eC))``
capture setup share  ``dC = A - dL``
launch hold share    ``hL = ceil(h pL / (pL + pC))``
capture hold share   ``hC = h - hL``
==================== ==============================================

A route is a candidate only when ``eL + eC <= A``. Each die's setup share is
then split between the partitions on that die's part of the path in
proportion to their part of the estimate, the last partition in path order
taking what rounding leaves. Its hold share is split between the same
partitions by the bounds given below. A hold share that went whole to the partition
with the register could not be met there: a far link leaves that partition a
setup share of about 200 ps, and the hold buffers for 60 ps at the fast corner
take more than that at the slow one. A master that carries the same port path
in several instances takes the smallest setup share and the largest hold share
of any of them.

Those two can come from different copies, and then the window between them
can close. In stack B (exports of the 0916587 run, 99 ps of skew on this
link with the 10 ps uncertainty of that time) the bank's ``rsp_flit`` outputs of bank 0 bond over
the ``lsu``, right beside its registers, so bank 0 takes almost the whole
hold need (118 ps), while bank 4's copy of the same port sends its data four
lanes west and keeps a setup share of 157 ps. No block can be padded to
118 ps of hold inside 157 ps of setup once the uncertainties and the repair
margins are taken off. So, once every transfer is split, each copy's hold
share is bounded by the smallest setup share of the same port or path over
its master's copies, less the fixed part of the stage's estimate:

=================== ==========================================================
stage               hold share at most
=================== ==========================================================
register port       ``hold_corner_ratio`` x (smallest setup share less ``register_delay``)
pass-through        ``hold_corner_ratio`` x (smallest setup share less ``feedthrough_delay``)
=================== ==========================================================

The ratio is there because setup is met at the slow corner and hold at the
fast one. A hold buffer that adds d at the fast corner adds about
d / ``hold_corner_ratio`` at the slow one, so a window of S less the fixed
delay at the slow corner holds only that much times the ratio of fast-corner
hold. The test stacks take 0.43, the ratio of the DFFHQNx1 clock-to-output
delays (45.8 ps fast, 95.8 ps slow) times that of the derates (0.95 / 1.05).
Without the key the ratio is 1, which asks a window for as much hold at the
fast corner as it has room at the slow one. A block's delays at the fast
corner are about half as long, so such a window cannot be padded. With ratio
1, bank 0's ``rsp_flit`` outputs on stack B get 85 to 91 ps of hold inside an
85 ps window (a smallest setup share of 185 ps less ``register_delay``), and
no hold buffer fits (run record "Second run of stack B: the hold window
across corners").

Every written window is then at least the fixed delay wide at a register
port or on a pass-through. The sum of the bounds
of a die's stages on the path is that die's room. A die whose hold share is
more than its room gives the excess to the other die. Each die's share is
then split between its stages in proportion to their bounds, the last stage
in path order taking what rounding leaves. A stage that would go over its
bound takes the bound, and the rest is split again over the die's other
stages in the same way. A stage's bound is the hold that its setup window can
pay for, so a pass-through with a narrow window takes little of the need and
a register port with setup to spare takes most of it. A split by data path
would give lane 0's long pass-through of bank 0's response most of the
compute die's part, inside a window that its hold buffers do not fit, while
the ``lsu`` input behind it has over 400 ps of setup share. On the stack B
exports of run record "Fourth run of stack B: uncertainty and the hold split
by bounds", the split by bounds differs from a split by data path on 302
lines of the ``lsu`` budget, 278 of the ``lane_ft`` budget and none of the
``bank``'s. It gives the ``lane_ft`` pass-throughs 24.9 ps of minimum delay
on average (35 ps at most, 17 of 304 at 30 ps or more) against 33.5 ps (59 ps
at most, 139 at 30 ps or more), and the ``lsu`` outputs 67.6 ps of hold share
on average against 64.5 ps.

In the example above (ratio 1, 0916587 exports), bank 0's ``rsp_flit[11]``
keeps 57 ps (157 - 100), and the ``lsu`` takes the other 62 ps on its input,
whose own setup share is 554 ps. On those exports the bounds leave stack A
as it is and move hold on 43 transfers of stack B, all from the response
outputs of banks 0 and 1 (``rsp_flit`` and ``rsp_valid``) to the compute
die. With a split by data path, the ratio of 0.43 changes the hold split of
37 of stack A's 952 transfers and 125 of stack B's 1190 against ratio 1.

The plan is refused, with the port and the figures named, when a smallest
setup share is below the fixed delay of its stage, or when a transfer's hold
need is more than the room of both dies together (see "Refusals"). Neither
happens in stack A or stack B. For every transfer
``hL + hC = s + hold_margin``.

The shares are written per port in ``sdc/MASTER.budget.sdc``:

=================== ======================================================
port                SDC
=================== ======================================================
register to bond    ``set_output_delay -max (T - share)`` and
                    ``set_output_delay -min (-hold share)``
bond to register    ``set_input_delay -max (T - share)`` and
                    ``set_input_delay -min (hold_margin - hold share)``
pass-through        ``set_max_delay share -from IN -to OUT`` and
                    ``set_min_delay (hold share) -from IN -to OUT``
=================== ======================================================

Both constraints refer to the partition's own clock (``clk_core`` on the
compute die, ``clk_mem`` on the memory die). The figures in the bump plan's
``timing`` block are derived under "Derived figures" below. A far LSU link
takes most of the period on the compute die and leaves little on the memory
die. For every transfer ``dL + dC + b + s = T`` exactly, and
``hL + hC = s + hold_margin``.

A hold share is data path that a partition must have, and the hold margin
inside ``h`` stands for the capture register's hold time. The partition that
holds the capture register checks that hold time itself, from its library,
so its input's minimum delay gives the margin back: the data cannot change at
that pin before ``hold_margin - hold share`` after the registers' mean clock
arrival, once the launch side and every pass-through before it have their
shares. An output, and a pass-through, keeps its share as it is. The bond's
delay is not counted towards hold, because ``bond_delay_ps`` is an upper
estimate. An input written ``-hold share`` would count the hold time twice,
once in the margin and once in the partition's library check.

The unregistered bond signals named in the bump plan (``d2d_clk_mem`` and
``d2d_rst_mem_n``) are placed as a class of their own, on the clear sites
nearest the middle of the bond overlap, with no budget written.

Clock arrival and skew
~~~~~~~~~~~~~~~~~~~~~~

Both clocks come from one source. The bottom die's clocks enter at the middle
of its south edge, on M9 in the column gap nearest the die centre, and the
package's clock buffer is taken to be a BUFx24. The top die's clock crosses
the bottom die to the clock bump nearest the middle of the bond overlap and
enters the top die there. Every partition's clock pin sits on the free bump
site nearest its tile centre, so the die top's clock wire runs at most half a
die from its entry to any partition. The die top has no cells, and each
partition's own tree starts at its clock pin.

The planner takes every instance's clock arrival from a file
(``--clocks``, format in "Data formats", section "Clock arrival"). For
instance i on die D at corner k, r_i = entry_D + a_i, where a_i is the mean
arrival of i's registers from die D's clock entry with die D at corner k, and
entry_D is the arrival of that entry from the source with the bottom die at
its own corner. The two dies come from different wafers, so each may sit at
either corner. The skew allowance of a transfer from instance L to instance C
is the worst difference over the four corner pairs, rounded up to a whole ps:

``s = max over (k_bottom, k_top) of | r_L - r_C |``

It takes the place of the bump plan's single ``die_skew_ps`` in both the setup
split and the hold need of that transfer. A master's budget is the worst over
all its instances, as for every other share. Flat STA times each bond port
against the mean clock arrival of the registers of the instance that holds
it, which is the reference the block was hardened against, so ``s`` covers
the offset between the two instances and nothing else.

The die top routes each clock net with a rule of its own, 440 nm wide with
80 nm spacing on M8 and M9, because a minimum-width wire gave the far
partitions up to 90 ps of die-level delay and a 205 ps ramp at their clock
roots in the release run of the 1920 nm freeze. The width stays below the
500 nm at which wide-metal spacing applies, and with its spacing and half a
track of offset it passes between the pads of a 720 nm column gap, which is
the gap at the CI stack's 1920 nm pitch. At 2560 nm the gap is 1360 nm.

Before routing the file is an estimate (``flow/stack/clock_estimate.py``).
Each die's clock wire is modelled as a riser from the entry to the row of
clock pins, a trunk along the row and a stub to each pin, and its Elmore delay
is taken with the resistance and capacitance per um of the clock wire and the
load of each partition's clock pin. The package's BUFx24 adds its
load-dependent delay and ramp for the whole net. The ramp at each clock pin
is the driver's ramp widened by ln 9 times the pin's Elmore delay, and each
master's tree grows with that ramp as measured on its hardened block. To that
comes each master's tree insertion with an ideal ramp at each corner. The
estimate also gives an uncertainty, which the planner adds to every
transfer's worst difference before rounding up:

``s = max over (k_bottom, k_top) of | r_L - r_C | + u``

The uncertainty covers the estimate's error against the routed dies,
including the tree insertion of blocks that are hardened again after the
plan. After routing, ``flow/sta/check_clock.py`` rebuilds the file from flat
STA of both dies and fails when any transfer sees more skew than its budget
allowed. The baseline takes its single skew allowance as the worst of its
own estimate over all its bonded instance pairs, with the uncertainty added.
Its estimate is made the same way from the tree insertion of the baseline's
own blocks, since the two flows place a master's pins differently and its
tree differs with them.

Ports outside the plan
~~~~~~~~~~~~~~~~~~~~~~

A master port on a die port that is no bond port (the ``lsu`` host ports, for
example) reaches the package. Its budget comes from the bump plan's
``timing.package`` block and is the same in every master and both flows. The
figures count from the registers' mean clock arrival, like the bond budgets,
and are derived under "Package interface" below. They are assumed, because
the test stack has no package and no host.

=================== ======================================================
port                SDC
=================== ======================================================
package input       ``set_input_delay -max input_max`` and ``-min input_min``
package output      ``set_output_delay -max output_max`` and ``-min output_min``
reset               the package input delays, and
                    ``set_max_delay -ignore_clock_latency reset_max`` and
                    ``set_false_path -hold``, both ``-from`` the port
clock               ``set_clock_transition`` and ``set_clock_latency -source``
                    on the master's clock
=================== ======================================================

A reset port is a die port listed in ``reset_ports`` (``rst_core_n`` and
``rst_mem_n``) or an unregistered bond signal of class ``reset``
(``d2d_rst_mem_n``), and every master port on it is a reset. Each master feeds
its reset straight into the clears of a two-flop reset synchronizer
(``reset_sync``). Assertion is therefore asynchronous, and release reaches the
logic only through the second flop. Only the flops that drive ports take that
asynchronous clear. The rest of the logic is cleared at a clock edge by a
third flop, which samples the second and has no clear of its own, so the reset
port still reaches only the two synchronizer flops. A release that misses the
first flop's recovery time can leave that flop metastable for a cycle. The
second flop samples the first, which is still 0 at the release, so it stays 0
whichever of the release and the clock edge comes first. Neither flop needs a
removal check. We drop it with the hold false path and keep a bound of one
period on the path, so that repair still treats the reset net like any other.
``block.sdc`` refuses the hold false path unless the port reaches nothing but
the ``RESETN`` pins of exactly two ``u_reset`` flops, through buffers and
inverters only. That check finds the flops by name, so it relies on the
netlist keeping the structure of the RTL, which the block equivalence check
compares.

A block may assume two things of its clock pin. Before the tree is built the
clock has the ``clock_transition_ps`` transition. The die top has no cells, so
this is a requirement on the package clock driver and the die-top clock wire,
to be checked on the routed die top. After the tree, the block flow and
sign-off take the slew from the ``BUFx4_ASAP7_75t_R`` driving cell on the
clock port instead. The source latency at the partition pin
(``clock_source_latency_ps``) is a placeholder of 0 ps until the die clock is
measured per instance. Port budgets count from the registers' mean arrival,
so it does not move them.

Reasons
-------

A signal gets a reason when its link has a feedthrough on its route, when its
site is poor, or when its cost exceeds the cost of its best free site by more
than ``poor_site_margin_nm``. The best free site is the lowest-cost clear site
of the region that no bit holds after assignment, or the bit's own site when
that is cheaper. The code is the first that applies in this order:

=============== ===============================================================
code            given when
=============== ===============================================================
``replay``      the site is kept from the previous decision file and a free
                site is now cheaper by more than the margin
``blockage``    the site is poor (over an SRAM on either die)
``budget``      the route is not the link's cheapest, because the cheaper
                routes did not fit the transfer budget
``shared_plan`` the site is cheaper for the master link summed over its
                instance pairs but dearer for this pair by more than the margin
``capacity``    the link passes through other partitions because its source
                and sink have no region with enough clear sites between them
=============== ===============================================================

The detail text names the partition, region or previous run that caused it.
A ``replay`` detail also gives how much cheaper the best free site is, in nm,
which is the signal's ``cost_nm`` less its ``best_free_cost_nm`` in the
decision file.
Every signal with a reason is listed in ``report.txt``, which also prints the
frame and the mating tolerance, half the pitch.

Replay
------

With ``--previous``, the planner starts from the earlier decision file. A
signal survives when its name and its source and sink instances are the same
in both runs. A surviving signal keeps its assembly point, its pins and its
link's route and channel. New signals go to free sites by the same cost, and
removed signals free theirs. ``report.txt`` lists every signal added, removed
or kept with the reason ``replay``.

A kept decision that is no longer legal (its point is off the lattice, a
supply site, outside its region, or its route is gone) would have to move.
So would kept decisions that leave too few sites for the new bits of the same
region. In either case the run is refused unless ``--full-replan`` is given,
which plans from scratch. The refusal names the first signal that would move
and gives the cause as one of the texts below, checked in this order.

=========================================================================== ===============================================
``<why>`` in the refusal                                                    when
=========================================================================== ===============================================
``the route of link <link> is gone``                                        the kept route is no longer a candidate
``its point is off the lattice``                                            the kept assembly point is no lattice centre
``its site is now a supply site``                                           the bump plan now makes the site a supply site
``its site is outside its region``                                          the point is not a site of the link's region
``its site no longer matches the shared plan``                              the instance pairs of one master link now
                                                                            reach different master sites from it
``its site is held by another kept decision``                               two kept decisions claim one master site
``kept decisions leave too few sites for the new bits in region <m1>/<m2>`` the new bits of a region find no free site
=========================================================================== ===============================================

A replay on unchanged inputs writes the same decision file again. Two runs
on the same inputs write byte-identical output folders.

Refusals
--------

A refusal prints one line, ``d2dplan: error: `` followed by the text below, on
standard error and exits with status 2. It leaves the output folder and every
input as they were. Names in angle brackets are filled in. Messages of the file
readers start with the file's path as given on the command line, and a key is
written as a dotted path with list indices in brackets
(``dies[1].orient``).

======================================= =========================================================================
condition                               message
======================================= =========================================================================
file is not JSON                        ``<file>: not valid JSON: <parser text>``
unknown ``format``                      ``<file>: unknown format "<value>"``
required key missing                    ``<file>: missing key "<key>"``
key not in the format                   ``<file>: unknown key "<key>"``
value of the wrong type or sign         ``<file>: key "<key>": <expected>``
not one bottom and one top die          ``bump plan needs exactly one bottom die and one top die``
pitch not a multiple of 320 nm          ``pitch <p> nm is not a multiple of 320 nm``
pad not smaller than the pitch          ``pad <s> nm does not fit pitch <p> nm``
bottom die not R0                       ``bottom die <die>: orientation <o> refused, the bottom die must be R0``
top die not MZ_MY or MZ_MX              ``top die <die>: orientation <o> refused, the top die must be MZ_MY or MZ_MX``
instance turned                         ``instance <inst> on die <die>: orientation <o> refused, instances are mirrored, never turned``
instances overlap                       ``instances <a> and <b> on die <die> overlap``
master size off the supply period       ``master <m>: size <w> x <h> nm is not a multiple of <px> x <py> nm, residue (<rx>, <ry>) nm``
origin off the lattice cell corners     ``instance <inst> on die <die>: off the bump lattice, residue (<rx>, <ry>) nm``
supply phase differs                    ``instance <inst> on die <die>: supply sites differ from <ref>, residue (<i>, <j>) sites``
track phase differs                     ``instance <inst> on die <die>: pin tracks differ from <ref>, residue <r> nm``
clock periods differ                    ``clocks <a> and <b> have different periods (<ta> and <tb> ps)``
bond port on one die only               ``bond port <port> is on die <die> only``
bond port not output to input           ``bond port <port> is <dir> on both dies``
bond port is inout                      ``bond port <port> is inout``
instance pairs in different regions     ``link <link>: pairs <a>/<b> and <c>/<d> map differently, residue (<du>, <dv>) nm``
edge too full for a route               ``link <link>: the <side> edge of master <m> holds <n> edge pins, <k> needed``
no candidate route                      ``link <link>: no route from <source> to <sink>``
every route misses the period           ``link <link>: no route from <source> to <sink> fits the transfer period, the fastest needs <d> of <t> ps``
too few sites in the region             ``link <link>: <n> of <w> bits find no site in region <m1>/<m2>``
no edge position faces every copy       ``master <m>: no free <side> edge position lets port <p> face its neighbours in every instance, <t> of <n> positions taken``
kept decision would move                ``replay: <n> kept decisions would move, first <signal>: <why>; use --full-replan``
register setup share below its delay    ``port <m>.<port>: setup share <s> ps in <inst> is below register_delay (<r> ps), so no hold share fits``
pass-through share below its delay      ``path <m>.<in> to <out>: setup share <s> ps in <inst> is below feedthrough_delay (<f> ps), so no hold share fits``
hold need beyond the bounds             ``signal <signal>: hold need <h> ps exceeds the <r> ps that its stages can take within their bounds, from <m>.<port> in <inst> to <m>.<port> in <inst>``
======================================= =========================================================================

The checks run in the order of the table, and only the first failure is
reported. Residues are reduced to the range 0 to the period minus one, and a
residue between two maps is the difference of their translations.

Side effects
------------

The quick placement that gives the register locations runs on a copy of each
master in its own process, and its result is never written back. The change
list carries the SHA-256 of each die's floorplan export.
``d2d::apply_changes`` refuses a change list whose hash does not match the
current export, checks every change before it writes anything, and writes new
databases next to its inputs instead of editing them. A refused or stale input
therefore leaves the design untouched. Tcl errors start with ``d2d:`` and name
the die or master concerned.

The baseline runs on the same floorplans and RTL. It assigns bumps in signal
order over the partition that owns each signal, sends every LSU link across
the lanes beneath its bank with fixed feedthroughs, and runs ``place_pins``
with an M7 pin pattern over each block alone. The stock edge pins on M4 and M5
cannot be used, because a hardened block's abstract blocks M1 to M7 over the
whole tile. The baseline die top joins each bump to its pin, and each
feedthrough pin to its neighbour's, on M8 and M9. Its lane wrapper ties
unused channel inputs the same way as the planner's, with each tie pin placed
on the M7 track 128 nm east of its channel pin once the stock placer has
placed the channel pins.

Each partition grid carries M7 straps with supply pins under the supply-site
columns, the same in every instance, and the die top joins them to the supply
pads through M8. The technology LEF gives M8 and M9 no resistance, so the drop
analysis takes them from the platform's extraction rules.

Test stack
----------

The test stack is our own parameterized RTL in ``tests/cases/stack``, taken
through the stock flow on ASAP7. Its RTL, ports, link protocol and synthesized
cell counts are described in "Test stack". Only the figures the planner and
the flows depend on are given here.

.. table:: Masters

   ======  =======  ==================  =======  ========  ========  ====================================
   master  die      instances A, B, CI  cells A  cells CI  clock     SRAMs, A and B (CI)
   ======  =======  ==================  =======  ========  ========  ====================================
   lsu     compute  1, 1, 1             16,702   2,506     clk_core  4 fakeram7_256x32 (3 fakeram7_64x21)
   lane    compute  4, 5, 2             14,512   1,611     clk_core  2 fakeram7_256x32 (1 fakeram7_64x21)
   bank    memory   4, 5, 2             12,325   1,759     clk_mem   4 fakeram7_256x32 (1 fakeram7_64x21)
   ======  =======  ==================  =======  ========  ========  ====================================

Cell counts are those of the stock synthesis of each master on its own, as
described in "Test stack", section "Synthesis", macros included. Stack A comes
to 16,702 + 4 x 14,512 + 4 x 12,325 = 124,050 cells, stack B to
20,255 + 5 x 14,512 + 5 x 12,325 = 154,440 (its ``lsu`` serves five banks),
and the CI stack to 2,506 + 2 x 1,611 + 2 x 1,759 = 9,246. The request asks
for about 126,000 and 153,000. The block flow maps the lane with ABC's delay
script, which gives it 23,195 cells, so the hardened stacks hold more cells
than these counts.

Every bond signal belongs to one of two links per bank. The lane link joins
bank k and lane k with the read operand bus (``rd_*``) and the write operand
bus (``wr_*``). The LSU link joins the ``lsu`` and bank k with a command
channel and a response channel, and crosses the lanes on the way. Every
channel carries a valid bit, its data and a credit return, and a registered
ready bit runs each way. The netlist drop adds SECDED check bits to every
lane link word.

.. table:: Link widths

   ============== ================= =============== ==========
   link           without check     check bits      with check
   ============== ================= =============== ==========
   lane link      162               17              179
   LSU link       76                0               76
   lane link, CI  42                12              54
   LSU link, CI   32                0               32
   ============== ================= =============== ==========

The counts include the valid, credit and ready bits. With check bits the write
operand word also carries a poison flag, which is counted here with the check
bits. Field widths are given in "Test stack", section "Die-to-die links".

Clocks and resets
-----------------

``clk_core`` clocks the compute die and ``clk_mem`` the memory die. Both come
from one source and enter at the compute die's package ports. ``clk_mem`` and
``rst_mem_n`` pass through the compute die and reach the memory die through mated bumps (``d2d_clk_mem`` and
``d2d_rst_mem_n``), unregistered. Both clocks run at one period, so every
transfer across the bond is synchronous, and no port sits on a divided clock.
If a port were on a divided clock, its budget would be written against that
clock or its phase at the boundary.

Each die has its own reset (``rst_core_n`` and ``rst_mem_n``), and a reset of
one die's clock domain alone must leave every link consistent. No port accepts
a transfer while the logic behind it is in reset. Each end of a link drives a
registered ready bit to the other, which its reset clears and which it sets at
the clock edge that releases the logic behind it, the fourth edge after its
reset input rises. An end sends and returns credits only while its own ready
bit is set and it sees the other end's. While it does not see the other end's
ready bit it empties its receive buffers, drops anything partly received and
reloads its credit counter to the depth of the buffer it faces. Either reset
therefore takes both ends of every link down, and sending resumes only when
both ends are ready. The ready bits are bond signals and are counted in the
site budget.

What each reset does to commands in flight is given in "Test stack", section
"Reset of one die". In short, a memory die reset makes the ``lsu`` answer
ABORT for every command that has left its queue, and a compute die reset loses
every accepted command without a response. SRAM contents survive both.

A reset can assert at any time in a cycle, and its assertion must never move
an SRAM input (enable, write enable, address or write data) between clock
edges. In silicon such a change can reach the macro inside its setup or hold
window with write enable high and write a word that no command targets, with
check bits that match. Inside each master, the assertion reaches the SRAM
inputs only through flops cleared at a clock edge, while the flops that drive
ports still clear at once (see "Test stack", section "Clocks and resets"). A
command given in the first cycle after either reset ends is carried out
normally once its link is up. The testbench must cover each reset alone, in
mid-traffic, and such a first access.

Floorplans and bump plan
------------------------

Every tile of one die row has the same height, and lanes and banks have the
same size, so bank k lies exactly over lane k in stack A. The ``lsu`` has the
lanes' height and the width its area needs, which in the CI stack is the
lanes' width. Lanes alternate R0
and MX from lane 0, and bank k takes lane k's orientation. The lattice origin
is a half pitch from every tile corner, (1280, 1280) in stacks A and B and
(960, 960) in the CI stack, and every tile side and origin is a multiple of
four pitches, one supply period (10240 nm in A and B, 7680 nm in CI).

.. table:: Floorplans

   ========== ================== ================== ==================== ===============
   stack      compute die (nm)   memory die (nm)    memory die loc (nm)  tiles (nm)
   ========== ================== ================== ==================== ===============
   A          368640 x 71680     286720 x 71680     (81920, 0)           71680
   B          450560 x 71680     358400 x 71680     (71680, 0)           71680
   CI         92160 x 30720      61440 x 30720      (30720, 0)           30720
   ========== ================== ================== ==================== ===============

Stack B offsets the memory die west by d = 20480 nm, a whole number of
pitches that is not a whole tile, so bank k straddles lanes k - 1 and k and
bank 0 straddles the ``lsu`` and lane 0. The bounds on d are derived below.

Stacks A and B use a pitch of 2560 nm, the pitch that the rule under "Pitch"
gives, a square pad of 1200 nm on M9, and the supply pattern of period 4 x 4 sites with VDD at (0, 0) and (0, 3) and VSS at (2, 1)
and (2, 2), one supply site in four. The poor-site margin is two pitches
(5120 nm).

The CI stack keeps a pitch of 1920 nm with the same pad, supply pattern and
margin of two pitches (3840 nm). It is a reduced case, which the pitch rule
does not cover, and its small tiles keep CI within its time. It also runs
every flow at a second pitch, so a figure that holds only at 2560 nm shows up
there.

Derived figures
---------------

The derivations below are recomputed by ``doc/derive/spec_figures.py``, and
``make spec-check`` fails when a table here differs from it or when the
committed bump plans and placements differ from the figures here. Kit figures
are typed into the script with the file they come from.

Tile sizes
~~~~~~~~~~

A tile takes the synthesized area of its master, cells plus SRAM macros at
their LEF footprint, at 65% utilization, rounded up to whole supply periods
(10240 nm at the working pitch, 7680 nm at the CI stack's). Lanes and banks
share one square tile, sized for the larger of the two, and the ``lsu`` takes
the same height and the width its area needs. The tile must also hold the busiest region's bits with
20% spare (see "Pitch"), and the larger of the two sizes is taken.

The areas come from the block flow's synthesis at 1250 ps, with the lane
mapped by ABC's delay script, as recorded in "Stack A", section "Tile sizes"
(lane 3249.4, bank 2991.1 and ``lsu`` 3596.6 um2) and in "CI stack" (lane
320.4, bank 301.3 and ``lsu`` 512.1 um2). Stack B's ``lsu`` serves five banks and
takes 4132.0 um2, as recorded in the stack B case. Those figures hold the macros at
their Liberty area. The tiles here are sized with the macros at their LEF
footprint instead (351.1 um2 for fakeram7_256x32, 61.7 um2 for
fakeram7_64x21), which is slightly larger. The Liberty areas give the lane
4999 um2 at 65% and a side of 70.7 um, the same 71680 nm tile.

.. table:: Tile sizes

   ====================== ======= ==================================================
   item                   nm      arithmetic
   ====================== ======= ==================================================
   A and B, lane and bank 71680   lane 3263.7 um2 (bank 3019.6) / 0.65 = 5021 um2,
                                  side 70.9 um
   A, lsu width           81920   3625.1 um2 / 0.65 / 71.68 um = 77.8 um
   B, lsu width           92160   4160.5 um2 / 0.65 / 71.68 um = 89.3 um
   CI, lane and bank      30720   area gives 23040 (lane 325.7 um2, side 22.4 um),
                                  but 23040 holds only 87 clear sites of 106
                                  needed
   CI, lsu width          30720   527.9 um2 / 0.65 / 30.72 um = 26.4 um
   ====================== ======= ==================================================

For stacks A and B, 71680 nm is 28 pitches, seven supply periods. The lane
fills 63.5% of it and the bank 58.8%, the ``lsu`` 61.7% of its tile in stack
A and 63.0% in stack B. The lane's cells can grow by about 3% before it
passes 65% and by about 7% before it passes 67%, and the busiest region
needs 309 of its 444 clear sites. The earlier RTL on which the
clock was set gave the lane 3278.7 um2 and the same tiles.

Pitch
~~~~~

The busiest region in stack A holds lane link k and the LSU link to bank k,
which bonds in lane k, plus the two unregistered signals. In stack B the same
bits are split between a lane link strip and an LSU link strip (see "Stack B
offset"). A pitch is admissible when all of the following hold:

* It is a multiple of 320 nm, so that every bump column sees the M7, M8 and M9
  tracks at one phase.
* A 1200 nm pad keeps the M9 spacing to its neighbour, which needs at least
  1240 nm. Two square pads run in parallel for 1.2 um, short of the 1.8 um at
  which the wide-metal rule asks for 1.0 um, so 40 nm is enough.
* The lane tile at that pitch, the smallest whole number of supply periods
  that holds the lane's area at 65% utilization, leaves at least 309 clear
  sites in the busiest region.
* Stack B finds an offset of whole supply periods at that tile, at which the
  lane link strip (with the SRAMs) and the LSU link strip both hold their bits
  with 20% spare.

A site is lost to an SRAM when its pad square overlaps the macro. The lane and
bank SRAM columns are stacked, so the bank's four macros set the count. Each
macro is counted at the worst lattice phase, where its window of lost sites
starts at the supply column and row that leave the most signal sites under
it.

The rule fixes the tile first and the pitch second. The tile is the smallest
that holds the lane, the larger of lane and bank, at 65% utilization on the
step of four pitches of 320 nm (1280 nm), because the request asks for a
utilization of about 65%. The pitch is then the largest admissible pitch whose
supply period divides that tile, because a coarser pitch gives a larger
mating tolerance and fewer bumps. The lane needs 5021 um2 at 65%, a side of
70.9 um, so the tile is 71680 nm (56 steps). Its supply period must divide
the tile, so the pitch must divide 17920 nm, which leaves the multiples of
320 nm up to 2560 nm that do (320, 640, 1280, 2240 and 2560 nm) and 4480,
8960 and 17920 nm. From 4480 nm up a tile has at most 16 x 16 sites, 192 of
them signal sites, short of the 309 needed before any SRAM, and 2560 nm holds the busiest region with 384 clear sites at the worst phase, so
the working pitch is 2560 nm.

.. table:: Pitch

   ============================= ======== ====================================
   item                          value    note
   ============================= ======== ====================================
   step                          320      lcm(64, 80) nm
   bits in the busiest region    257      lane link 179, LSU link 76,
                                          2 unregistered
   sites needed with spare       309      257 x 1.2, rounded up
   smallest tile at 65%          71680    lane 5021 um2, side 70.9 um, on
                                          the 1280 nm step
   largest pitch in that tile    2560     28 x 28 sites, see the scan below
   largest pitch at its own tile 2880     the pitch taken first, 80640 nm
                                          tiles
   working pitch                 2560     stacks A and B
   CI stack pitch                1920     outside the rule, see "Floorplans
                                          and bump plan"
   clear sites, stack A slots    444      588 signal sites less 144 under the
                                          committed SRAM slots
   ============================= ======== ====================================

The scan below gives each pitch its own tile, the smallest whole number of its
supply periods that holds the lane at 65%, and counts the clear sites of the
busiest region at the worst phase.

.. table:: Pitch scan

   ====== ========== ======= ======== ======= ======
   pitch  tile (nm)  sites   signal   clear   fits
   ====== ========== ======= ======== ======= ======
   1280   71680      3136    2352     1536    yes
   1600   76800      2304    1728     1240    yes
   1920   76800      1600    1200     832     yes
   2240   71680      1024    768      448     yes
   2560   71680      784     588      384     yes
   2880   80640      784     588      408     yes
   3200   76800      576     432      288     no
   ====== ========== ======= ======== ======= ======

If the largest pitch were taken first, the scan would give 2880 nm, whose own
tile is 80640 nm because 71680 nm is not a whole number of its 11520 nm supply
periods. That tile puts the lane at 50.2%, far below the request's 65%, and
the request's figure is the one we keep. Taking the tile first costs 320 nm of
pitch, so the mating tolerance is 1280 nm instead of 1440 nm and a tile holds
the same 784 sites. 1920 nm also fits a 71680 nm tile by sites, but its supply
period (7680 nm) does not divide it.

A side keeps more edge positions than the 304 pins of the busiest side need,
because the die top's M8 stripes thin out with the pitch. The mating
tolerance grows with the pitch, and the supply ratio is a count of sites, so
it does not change. The compute die grid estimate falls with a coarser pitch,
because the M9 straps widen with the gap between pad columns, and it falls
with a shorter tile. From 2560 nm the column gaps without a strap hold the
die top's signal tracks on their own, so the straps fill their gaps.

.. table:: Pitch against the rule

   ================================ ======== ======== ========
   item                             1920 nm  2560 nm  2880 nm
   ================================ ======== ======== ========
   lane and bank tile (nm)          76800    71680    80640
   sites in a tile                  1600     784      784
   clear sites, busiest region      832      384      408
   lane utilization (%)             55.3     63.5     50.2
   lattice origin (nm)              960      1280     1440
   supply period (nm)               7680     10240    11520
   lsu width (nm)                   76800    81920    80640
   stack A compute die width (nm)   384000   368640   403200
   stack B offset, 8 pitches (nm)   15360    20480    23040
   edge positions left on a side    340      332      378
   CI tile (nm)                     30720    40960    46080
   compute die M9 strap width (nm)  440      1280     1600
   compute die grid estimate (mV)   47.1     18.8     21.4
   ================================ ======== ======== ========

Stacks A and B are laid out at 2560 nm with 71680 nm tiles of 28 x 28 sites.
The ``lsu`` is 81920 nm wide in stack A and 92160 nm in stack B, and the
stack A memory die sits at (81920, 0). The lattice origin is (1280, 1280),
and the supply period, which is also the repeat of the partition M7 straps,
is 10240 nm. The M7 track nearest a bump centre (tracks at x = 16 + 64k in
every master frame) lies 16 nm east of it, as at 1920 nm. The block flow
centres each M7 strap 320 nm west of that track at every pitch, which keeps
96 nm between the strap and the pin beside it. The stack A compute die spans
144 columns, so the die flip puts the memory die's VDD columns at 3 mod 4 and
its VSS columns at 1 mod 4 in the bank frame.

The SRAM columns of stack A stand at the tile ends with their pins facing the
core or a 4 um channel, and the bank's columns are stacked over the lane's
under the bond map (W - u, v). Of the positions that keep the columns at the
ends, the committed slots (x = 2.484 and 60.858 um, y = 14.85 um) leave the
most clear sites, 444. Stack B has slots of its own, because its lane link
strip ends 20.48 um short of the lane's east edge (see "Stack B offset"). The
flows and their tests take the pitch from each stack's bump plan.

The CI stack stays at 1920 nm with 30720 nm tiles (see "Floorplans and bump
plan"). At 2560 nm its tiles would grow to 40960 nm, because 30720 nm leaves
95 clear sites for the 106 needed, and the CI stack would get 1.78 times the
area per tile within the same time budget.

The tree insertion that the clock arrival estimate below takes for stack A's
masters, in both flows, and for stack B's baseline was measured on routed
blocks with 80640 nm tiles. Stack B's planner takes the insertion measured on
its own routed blocks at 2560 nm (2403612). The power figure behind the grid
design was measured on the 76800 nm blocks and not at 2560 nm. The transfer
budgets and the edge capacity in "Pins", which the script recomputes, follow
the tile.

Supply pattern and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

We take a static drop limit of 5% of the 0.7 V nominal supply, 35 mV from the
package feed to any cell rail. The memory die's supply runs through four
levels in series: the compute die grid, the bond, the memory die grid and the
bank grid. The compute die grid carries both dies' current.

The grids are designed for 3.6 W/mm2 on each die (5.14 uA/um2 at 0.7 V). This
is the busiest partition at full traffic, the ``lsu`` at 2.83 W/mm2, with a
margin of 27%. The margin covers two things that the measurement leaves out.
At the fast corner (0.77 V) the ``lsu`` draws 15% more (3.25 W/mm2). The
simulation has no delays and so counts no glitches, for which we allow 10%.
Together they give 1.15 x 1.10 = 1.27. The later netlist drop adds check bits
to the lane and bank links only, and those masters are 17% and 51% below the
``lsu``.

The power was measured on the routed blocks of the stack A baseline of the
1920 nm freeze. The self-checking testbench ran on the gate-level netlists of
both dies, offering a command in every cycle and taking every response at
once. The ``lsu``
queues host commands in one single-port SRAM and so accepts one command every
two cycles, which is the busiest sustained traffic the stack takes. Each run
held 3999 random commands over 7998 cycles of 1250 ps, every response was
checked against the reference model, and every lane and bank was busy. One
run used the testbench's own command mix and one used OP alone. OpenSTA then
gave the power of each partition copy at the typical corner with its own SPEF
and every cell pin annotated from the simulation. The table shows the busiest
copy of each master over its 76.8 um tile of that freeze, and the vectorless
figure (every input at 0.2 transitions a cycle) for comparison.

.. table:: Power at full traffic, typical corner

   ======= ======== ========== ========== ========= ======= ======== ========= ============
   master  traffic  internal   switching  leakage   total   density  SRAM      vectorless
                    (mW)       (mW)       (mW)      (mW)    (W/mm2)  share (%) (W/mm2)
   ======= ======== ========== ========== ========= ======= ======== ========= ============
   lsu     mixed    14.17      2.00       0.54      16.70   2.83     55        3.98
   bank    OP       12.24      1.15       0.54      13.93   2.36     66        3.16
   lane    OP       6.64       1.24       0.36      8.23    1.40     56        7.05
   ======= ======== ========== ========== ========= ======= ======== ========= ============

More than half of each figure is the fakeram macros, whose Liberty charges
1.345 pJ on every clock edge whether the macro is enabled or not, plus 129 uW
of leakage. That model is not characterized, so the SRAM share is a model
figure. The vectorless lane figure is five times the measured one, because
the activity OpenSTA propagates through the multiplier saturates. The run is
recorded in "Power of stack A at full traffic" (``make power-a``, commit
646b59e, ``build/power/stack_a_baseline``).

The estimate below takes the design figure on both dies and a package feed
along the north and south edges of the compute die.

* Compute die grid: one M9 strap per net every four pitches, in the gap east
  of each supply column. The column gaps are the die top's only way north or
  south, and 20 M9 tracks in every supply period are kept for its signals.
  At 2560 nm the two gaps without a strap already hold 32 tracks, so each
  strap fills its 1360 nm gap less the spacing and is 1280 nm wide. At
  1920 nm the same rule leaves one track free on either side of a 440 nm
  strap. At 2560 nm that gives 0.356 x 10240 / 1280 = 2.85 ohm/sq, and a
  71.68 um strip fed from both edges drops
  J R H^2 / 8 = 1.03e-5 x 2.85 x 71.68^2 / 8 = 18.8 mV.
* Bond: each VDD pad feeds 52.4 um2 (eight sites), 270 uA, through an assumed
  1 ohm of pad interface.
* Memory die grid: the pads sit over the partitions' M7 supply straps, so the
  drop is the V8 and V7 stack, (6.3 + 8.2) / 4 cuts = 3.6 ohm at 270 uA.

.. table:: IR drop shares

   ================== ============ ============== =================================
   level              share (mV)   estimate (mV)  check
   ================== ============ ============== =================================
   limit              35           --             5% of 700 mV
   compute die grid   10           18.8           flow drop analysis, compute die
   bond               1            0.27           not analysed, estimate only
   memory die grid    4            0.98           flow drop analysis, memory die
   partition grid     20           --             flow drop analysis, each master
   ================== ============ ============== =================================

The shares add up to the limit along the memory die's path. The compute die's
own path (compute die grid and lane grid) takes 30 mV of the 35. The compute
die grid as estimated does not support the design figure, because it drops
18.8 mV against its 10 mV share. The estimate is pessimistic over the lanes,
because it puts the design figure on both dies, while a lane and the bank
above it draw 3.76 W/mm2 together. That measured current, without margin,
drops 9.8 mV, just inside the share, and the ``lsu`` strip alone 7.4 mV.

The estimate also leaves out the partitions' M7 straps, which carry part of
the current north and south. At 1920 nm the drop analysis on the floorplans
of the stack A baseline, with 440 nm straps and the design figure on every
partition, gave 26.8 mV on VDD and 29.0 mV on VSS, the most over the lanes
(``lsu`` 21.9 mV). The same floorplan step and analysis also ran on a
stand-in compute die whose tiles are blank apart from the partitions' M7
straps (``make ir-standin``). At 1920 nm the stand-in gives the figures of
the real blocks to 0.01 mV. At 2560 nm, with 1280 nm straps on 71680 nm
tiles, it gives 14.2 mV on VDD and 16.6 mV on VSS (``make ir-standin
STANDIN_PITCH=2560 STANDIN_TILE=71680`` on the stack A files of commit
e6baaa5), against 17.0 and 19.7 mV at 2880 nm with 80640 nm tiles.

The share cannot be met at the design figure at either pitch while the
package feeds the die along its north and south edges only. On the 2880 nm
stand-in with 80640 nm tiles, even straps in all four column gaps and M8 stripes that fill their
row gaps drop 9.0 and 10.7 mV, and they leave the die top no M9 track to
route north or south and no place for the clock entries. The M8 stripes stay
320 nm wide. They run east and west, so wider ones do little for the drop
(a 640 nm stripe lowered it by 4 to 6% at 1920 nm, and a 480 nm one by 8% at
2880 nm), and the planner keeps bridged edge pins clear of a 320 nm stripe
("Edge pins").

The total is met all the same. On the current design the drop analysis of
stack A's baseline and of stack B's planner passes every path within 35 mV,
and only the compute die grid misses its share, at 13.0 / 15.2 mV and
13.2 / 15.4 mV (VDD / VSS) with OpenSTA's power (run records "Stacks A and B
on the mended RTL at 2560 nm" and "Stack B's baseline dies and both stacks
after the drop at 2560 nm"). At the design figure on the 1920 nm blocks the
partition grids dropped at most 3.9 mV of their 20 mV, the memory die grid
and bond 0.2 mV of their 5 mV, and the worst path 32.7 mV (run record
"Compute die grid at the design figure").

The memory die grid's share would still be met with one VDD pad in about 33 sites, so the working pattern of one VDD site in eight is far denser
than the drop needs. It is kept, because the ratio was fixed before work
started, every partition M7 supply strap column needs pads above it, and the
site budget holds with it.

Stack B offset
~~~~~~~~~~~~~~

In stack B the lane link of bank k bonds in the region of lane k, a strip
W - d wide, and the LSU link to bank k bonds one lane earlier, in the strip d
wide over lane k - 1 (for bank 0, over the ``lsu``). Each strip must hold its
bits with 20% spare. The SRAM columns of lane and bank must therefore be placed
in the lane link strip, clear of the d strip at the east end of each lane
(lane frame x from W - d to W). The stack A slots do not allow this, because
the lane's east column at x = 60.858 um lies in the strip from 51.2 to
71.68 um, so stack B has slots of its own. A 71680 nm tile has 28 sites in a column. A supply column
(0 or 2 mod 4) has 14 signal sites and every other column 28, and the strips
are counted in whole columns from the ends:

.. table:: Stack B offset

   ================= ======== =================================================
   bound             pitches  arithmetic
   ================= ======== =================================================
   smallest offset   5        LSU link 76 bits x 1.2 = 92 sites, the east
                              four columns hold 84 and five hold 112
   largest offset    11       lane link and unregistered 181 bits x 1.2 =
                              218 sites plus 128 over SRAM at the best
                              phase, 346 in all, 16 columns hold 336 and 17
                              hold 350, so 17 of 28 columns stay
   working offset    8        two supply periods, 20480 nm
   ================= ======== =================================================

We take d = 20480 nm for stack B. It is a whole number of supply periods, so
the bank keeps the supply strap columns it has in stack A.

The strip counts each SRAM at its best lattice phase, because stack B's slots
are placed for the fewest lost sites, as the committed slots are. At the worst
phase, which the busiest region of stack A is counted at, the SRAMs would take
204 sites, and 20 columns would hold 420 of the 422 needed, so no whole number
of supply periods would be left for the offset at 2560 nm. The committed slots
lose 144 sites, which leaves the strip 58 sites above its need.

Under the offset a lane point (u, v) meets the bank point (W - d - u, v), so
the lane link strip is x = 0 to 51.2 um in both the lane frame and the bank
frame. Stack B's SRAM columns all end west of 48.7 um in their own frames,
clear of the pads of the strip's first column, which start at 51.88 um: the
lane's at x = 2.484 and 40.338 um, and the bank's and the ``lsu``'s at
2.484, 14.85, 27.972 and 40.338 um, all at y = 14.85 um. The lane's two
columns lie under two of the bank's, 18 nm apart because both keep to the
54 nm site grid. Counted as for stack A, the committed slots leave the strips
the clear sites below, and the ``lsu``'s east strip, which carries bank 0's
LSU link, stays clear as well.

.. table:: Stack B strips

   ============== ======= ====== ===== ======
   strip          signal  lost   clear needed
   ============== ======= ====== ===== ======
   lane link      420     144    276   218
   LSU link       168     0      168   92
   ============== ======= ====== ===== ======

Transfer and hold budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of the bump plan's ``timing`` block come from the kit's RVT slow
corner (0.63 V, 100 C) and fast corner, with the 5% derate. The block flow may
also use LVT and SLVT cells, which are faster, so the RVT figures are the
conservative ones.

.. table:: Timing figures

   ======================= ======= ============================================
   key                     value   arithmetic
   ======================= ======= ============================================
   wire_delay_ps_per_um    1.0     optimally repeated BUFx4 on the flow's
                                   signal wire RC, 0.87 ps/um, x 1.05 = 0.91,
                                   rounded up for detours
   register_delay_ps       100     DFFHQNx1 clock to output 95.8 ps, rounded up
   hold_corner_ratio       0.43    DFFHQNx1 clock to output 45.8 / 95.8 ps,
                                   x 0.95 / 1.05 for the derates, rounded down
   feedthrough_delay_ps    30      one BUFx4 stage, 27.5 ps, rounded up
   bond_delay_ps           10      two pads of about 2 fF on a 1.66 kohm driver
   hold_margin_ps          20      flop hold 12.3 ps at the fast corner x 1.05
   ======================= ======= ============================================

The skew allowance is not a bump plan figure. The bump plans of the test
stacks leave ``die_skew_ps`` out, and each stack is planned with a clock
arrival file that ``flow/stack/clock_estimate.py`` makes from the stack's
placements and its ``clock_trees.json``. Every transfer then gets its own
allowance as described under "Clock arrival and skew". The launching flop
alone gives 45.8 ps of hold at the fast corner.

For stack A the estimate gives the arrivals below, as the clock arrival file
holds them: each die's entry from the common source, and each instance's
registers from its own die's entry. Each flow's estimate takes the tree
insertion of its own blocks, measured by ``make tree-figures`` on the routed
blocks of the release 1.3 run of stack A: the planner's in
``tests/cases/stack_a/clock_trees.json`` and the baseline's in
``clock_trees.baseline.json`` beside it. The two differ most on the lane
(128.1 ps for the planner's ``lane_ft`` against 143.8 ps at the slow corner),
whose pins stand under their bumps over the whole tile in the planner's
block and in edge columns in the baseline's. The baseline bank's tree
measured 140.7 ps in one run and 155.1 ps in the next, so a master's tree
moves by up to 15 ps when its block is hardened again. The lanes nearest the
middle of the compute die see the least die-top wire, but with the 440 nm
wire the die-level part differs by less than 5 ps between partitions. Most
of it is the package driver's delay on about 90 fF and the tree's growth
with the ramp, both larger at the slow corner, and the ``lsu`` arrives last
because its own tree is the slowest. The memory die's entry lies 17.1 ps
(slow) and 14.3 ps (fast) behind the compute die's, which is the feed from
the compute die's entry to the bond site plus the 10 ps bond.

The baselines' files take an uncertainty of 10 ps. It is stack A's worst
error of a transfer's estimated skew against the routed baseline dies of the
run that gave the figures (8.4 ps, ``lsu`` to bank 1), rounded up, and stack
B's baseline keeps it. The planner's files of stacks A and B take 15 ps. The
planner's error on that run was 8.7 ps
(bank 3 to lane 3), but a bank's tree moves by up to 15 ps when it is
hardened again, and the planner's banks have arrived up to 13.1 ps after the
estimate at the slow corner on stack B (run record "Fourth run of stack B:
uncertainty and the hold split by bounds") and up to 11.0 ps on stack A after
the drop (run record "Stack A after the drop with the hold trim, and its
clock uncertainty"). On the current design stack A's planner banks arrive
14 to 15 ps after the estimate, and the routed clock check passes with
0.3 ps to spare (run record "Stacks A and B on the mended RTL at 2560 nm").
The routed clock check of each run is what bounds the error.

.. table:: Clock arrival estimate

   ================ ========== ==========
   stack A          slow (ps)  fast (ps)
   ================ ========== ==========
   compute entry    0.0        0.0
   u_lsu            211.6      134.1
   u_lane0          175.2      109.8
   u_lane1          172.9      107.4
   u_lane2          175.7      110.2
   u_lane3          177.0      111.5
   memory entry     17.1       14.3
   u_bank0          185.8      117.3
   u_bank1          184.6      116.0
   u_bank2          184.6      116.0
   u_bank3          185.8      117.3
   ================ ========== ==========

As an example, the LSU link to bank 3 is launched at 211.6 ps with the compute
die slow and captured at 17.1 + 117.3 = 134.4 ps with the memory die fast.
That pair of corners is the worst of the four, so the transfer's allowance is
77.2 + 15 ps rounded up to 93 ps. The allowance of every link follows. An LSU link
is counted from ``u_lsu`` to the bank and a lane link from the bank to its
lane.

.. table:: Skew allowances

   ============== ====== ====== ====== ====== ======
   link           bank 0 bank 1 bank 2 bank 3 bank 4
   ============== ====== ====== ====== ====== ======
   A, LSU link    93     94     94     93     --
   A, lane link   106    107    104    104    --
   B, LSU link    97     96     99     96     97
   B, lane link   120    122    118    118    118
   CI, LSU link   77     77     --     --     --
   CI, lane link  78     77     --     --     --
   ============== ====== ====== ====== ====== ======

Every lane link allowance of stack A is set by a fast compute die against a
slow memory die, and every LSU link allowance by a slow compute die against a
fast memory die, because the ``lsu``'s tree is the slowest. The largest is on the lane link of bank 1 (107 ps), because lane 1 sits
at the compute die's clock entry and clocks earliest, while its bank waits
for the feed through the bond. Most of each allowance is the trees' own
difference between the corners (bank slow 151.5 ps against lane fast 84.7
ps), which the die clock cannot change.

Stack B's figures come from its committed placements and from the tree
insertion of the planner's routed blocks of its first run at 2560 nm
(2403612): ``lsu`` 176.2 ps, lane 148.3 ps and bank 175.7 ps at the slow
corner. With the bank's tree 27 ps longer than the lane's, stack B's lane
link allowances are 14 to 15 ps wider than stack A's, bank for bank. The CI
stack's ``clock_trees.json`` gives every master the stack A lane's tree, which is not
measured for that stack. ``make spec-check`` runs the estimate on the
committed files and compares both tables above.

The split of one period (1250 ps) for typical paths follows, with the bond
delay and the path's own skew allowance taken off first (A = 1250 - 10 - 93 =
1147 ps for the far LSU link of stack A). Lengths are estimated from tile
centres. The far LSU link of stack A runs from the ``lsu`` centre (40.96 um)
across three lanes (215.04 um) to the middle of lane 3 (35.84 um), plus a
quarter tile (17.92 um) across the row, 310 um in all. With three lanes
crossed, the pass-through from the bond pin to lane 3's edge and no port
buffers it needs 100 + 310 + 4 x 30 = 530 ps at the slow corner, which is
less than the 600 ps first estimated with a port buffer at every boundary.
In stack B the ``lsu`` centre lies 46.08 um from its west edge and the bond
strip of bank 4 is the east 20.48 um of lane 3, whose middle lies 61.44 um
into the lane, which makes the path 340 um and 560 ps.
On both far links the capture side's data-path estimate is its 36 ps of wire,
so it takes 7 ps of the hold need in both stacks, and the
launch side's register and long route cover the rest without buffers.

A lane link is shown at the bank with the largest allowance in its stack. On
each die the register lies a quarter tile from the bond site in x and in y,
36 um of wire, so both sides have the same estimate of 136 ps. The setup time
splits evenly, and the hold need splits by the data-path estimates, 136 to
36 ps. Because a master takes the worst share over its instances, the figures
of bank 1 would set the lane link ports of every lane and bank of stack A if
all lane links had these estimates.

.. table:: Transfer budgets

   =========================== =========== =========== ====== ============= ============== ============ =============
   path                        launch e    capture e   skew   launch share  capture share  launch hold  capture hold
   =========================== =========== =========== ====== ============= ============== ============ =============
   A, LSU to bank 3            530         136         93     912           235            106          7
   B, LSU to bank 4            560         136         97     919           224            110          7
   A, bank 1 to lane 1         136         136         107    566           567            101          26
   B, bank 1 to lane 1         136         136         122    559           559            113          29
   =========================== =========== =========== ====== ============= ============== ============ =============

Package interface
~~~~~~~~~~~~~~~~~

The host is taken to be a synchronous device on the package, clocked from the
same source as the dies, with its registers kept within 60 ps of the die
registers' mean arrival (assumed, as the 60 ps die skew allowance of earlier
plans was). Every host and package
figure below is assumed: the host drives its pins 40 to 200 ps after its clock
and needs 60 ps of setup and 20 ps of hold at its pins, and a package trace
takes 20 to 40 ps. The 40 ps is our own flop's fastest clock to output
(45.8 ps) rounded down. The skew counts against the die on every bound.
Sign-off takes no host input minimum above 0 ps, and the figures give exactly 0.

.. table:: Package interface

   ====================== ===== ==========================================
   figure                 ps    arithmetic
   ====================== ===== ==========================================
   input max              300   200 + 40 + 60, leaving 950 ps to the die
   input min              0     40 + 20 - 60
   output max             160   40 + 60 + 60, leaving 1090 ps to the die
   output min             -60   20 - 20 - 60, so outputs hold 60 ps
   reset max delay        1250  one period
   clock transition       20    assumed, before the tree only
   clock source latency   0     placeholder
   ====================== ===== ==========================================

The launching flop gives 45.8 ps at the fast corner, so a package output
needs about 15 ps more from its output buffer or hold buffers to meet the
output minimum.

Clock period
~~~~~~~~~~~~

``clk_core`` and ``clk_mem`` run at 1250 ps. The period was fixed once, from
the figures of the first synthesis and placement of every master, and will not
be eased. At the 1000 ps first aimed for, the ``lsu`` (+64.8 ps) and the bank
(+321.5 ps) met timing at floorplan, but the lane did not. Its four 16 x 16
multiplies in one execute cycle left it 118.5 ps short after placement even
when mapped by ABC's delay script, and post-tree repair made no headway.
The slack figures are at the slow corner with the 5% derate and 20 ps of setup
uncertainty, as recorded in "Block flow: arithmetic mapping and the clock
period".

.. table:: Clock period

   ======================== ======= =============================================
   item                     ps      arithmetic
   ======================== ======= =============================================
   lane slack, 1000 ps      -118.5  after placement, ABC delay script
   shortest period          1118.5  1000 + 118.5
   period                   1250    fixed for both clocks
   lane slack left          131.5   1250 - 1118.5, measured after placement at
                                    1250 ps on the same database
   ======================== ======= =============================================

The 131.5 ps left after placement must cover the clock tree and routing. The
lane keeps ABC's delay script in
the block flow, and the other masters keep the area script. Splitting the
lane's execute stage in the RTL would allow a shorter clock, but the period
stays at 1250 ps.
