User guide
==========

``d2dplan`` decides where each die-to-die signal of a face-to-face stack
crosses the bond. We give it the placed partitions of both dies and a bump
plan, and it returns a bump site for every interface bit, the pin of each
partition under its bump, the partitions that a link passes through, and a
timing budget for every interface port. The partitions are then hardened with
those pins and budgets, and ``d2dcheck`` reads the written assembly back to
confirm that every bump mates.

The planner runs at floorplan, after the partitions are placed and before any
of them is hardened. All instances of a master share one pin plan, so the
planner works in master coordinates and makes sure that each pin lands under
its bump in every copy. A lane placed MX therefore gets the same pin file as a
lane placed R0. The rules behind each decision are in the specification, and
the layout of every file is in "Data formats".

The planner and the Tcl package are version 1.3. ``d2dplan --version``
prints it, and ``package require d2d`` returns it in ``openroad``. Release
2.0 of the stack figures and the current design were planned with this
version.

The flow
--------

The planner is one step in a chain of plain tool runs. The Tcl package ``d2d``
(see "The d2d Tcl package") connects it to the OpenROAD database.

===== ================================ ============================== ==========================================
step  command                          runs in                        result
===== ================================ ============================== ==========================================
1     block flow, floorplan stage      ORFS, one run a master         master floorplan database, SRAMs placed
2     ``d2d::build_die_floorplan``,    ``openroad``, one session a    die database and floorplan export
      ``d2d::export_floorplan``        die
3     ``d2dplan plan``                 shell                          planner output folder
4     ``d2d::apply_changes``           ``openroad``                   pin scripts, master and die databases
5     block flow, hardening            ORFS, one run a hardened       routed block with the planned pins
                                       master
6     ``d2dcheck``, ``check_3dblox``   shell, ``openroad``            mating report
===== ================================ ============================== ==========================================

``make ci-stack`` runs this chain on the reduced stack, and "Stack flow"
describes how. The worked example below runs the same steps one command at
a time.

Inputs to prepare
-----------------

Four things must exist before the first export.

Die placement
~~~~~~~~~~~~~

Each die has a placement file (``d2d-placement-1``) that gives the die size
and each partition instance with its master, origin and orientation (see
"Data formats", section "Die placement"). Instance names must be those of
the die-top netlist. A few rules decide whether the planner will accept the
floorplan at all:

* Each tile side is a whole number of supply periods (four pitches, 10240 nm
  in stacks A and B and 7680 nm in the CI stack), and each origin lies on a lattice
  cell corner.
* Instances are R0 or MX. Copies in a row alternate R0 and MX, because two
  copies that face each other across an edge cannot pass a directional
  signal.
* All bond pairs of the same two masters must see each other through the
  same map. In our stacks bank k lies exactly over lane k and takes lane k's
  orientation.

Bump plan
~~~~~~~~~

The bump plan (``d2d-bumpplan-1``) is written before work starts, and the
planner does not change it. It holds the pitch, the lattice origin, the
supply pattern, the bump cell and pad size, the glob that marks bond ports
(``d2d_*``), the unregistered bond signals, each die's role, orientation and
location, the timing figures the budget split works from, and the LEFs to
name in the assembly. Each key is explained in "Data formats", section "Bump
plan", and the figures of our stacks are derived in the specification,
section "Derived figures".

Paths in the bump plan count from the bump plan's own folder. The
``dies[].floorplan`` entries must point at the exports of step 2, and
``assembly_lef`` must be given, or ``read_3dbx`` will refuse the written
assembly.

Partition masters
~~~~~~~~~~~~~~~~~

Each master is taken through the block flow's floorplan stage (see "Block
flow"), which gives a database with the tile as die area, the SRAMs on their
slots, the supply grid and no pins. The export reads each master from this
database and runs a quick global placement on a copy of it to locate the
register behind every port. An abstract LEF of the same database gives the
die floorplan each master's size and SRAM obstructions.

Die-top netlist
~~~~~~~~~~~~~~~

Each die needs a structural top with the partitions as black boxes. Bond ports
are die-top ports whose names match ``bond_port_pattern`` on both dies, an
output on one die and an input on the other. A die-top net may carry one
port only, so a port forwarded straight to another port by an ``assign`` (our
``clk_mem`` to ``d2d_clk_mem``) must be left out of the netlist that is
exported and put back later. "Stack flow", section "Three gaps the flow
bridges", explains how our flow does that.

Running the planner
-------------------

Export
~~~~~~

Each die is exported in a fresh ``openroad`` that loads the package
(``lappend auto_path`` to the repository's ``src/tcl``, then ``package
require d2d``). ``d2d::build_die_floorplan`` builds the die database from the
placement, the die-top netlist, the technology LEF and the masters' abstract
LEFs, and ``d2d::export_floorplan`` writes the export from it, given the die
name and a pair of master name and floorplan database for every master on the
die. The script ``die.tcl`` of the worked example does both, and the options
are in "The d2d Tcl package".

The quick placement runs in a child ``openroad`` on a copy of each master
database and does not write to the databases given. Give each master as a
regular file and not as a symbolic link with a relative target, because the
copy is then a dangling link and the child fails with nothing more than
``ORD-0007``.

Plan
~~~~

::

   d2dplan plan --bumpplan bumpplan.json --clocks clocks.json --out plan

``clocks.json`` gives the clock arrival of every instance's registers at each
corner (section "Clock arrival" of "Data formats"), from which the planner
takes each transfer's skew allowance. Before routing it is an estimate from
the placements and each master's tree insertion
(``flow/stack/clock_estimate.py``), and its ``uncertainty_ps`` is added to
every allowance. After a routed run, ``flow/sta/check_clock.py`` writes the
measured file, which a later plan can take. Without ``--clocks`` the bump
plan must give one allowance for every transfer in ``timing.die_skew_ps``.

The planner prints one line with the signal and link counts, the mating
tolerance and the output folder, and exits with status 0. On any refusal it
prints one line starting with ``d2dplan: error:``, exits with status 2 and
writes nothing.

Apply
~~~~~

``d2d::apply_changes`` turns the change list into files that the block and
die flows read. It takes the change list, the exports it was planned from,
each master's floorplan database, each die database, the bump cell LEF and an
output folder, as in ``apply.tcl`` of the worked example. It refuses a change
list whose recorded export hashes differ from the exports given, so a plan
made before a floorplan change cannot be applied by mistake. It checks every
pin and bump before it writes anything, and it writes a new folder instead of
editing its inputs.

Harden
~~~~~~

Each master of the change list is hardened under its ``hardened_as`` name
with ``applied/pins/NAME.pins.tcl`` as its pin file and
``plan/sdc/NAME.budget.sdc`` as its budget. The block flow sources the pin
file before global placement, so the stock pin placer does not move a planned
pin, and it places the ports the plan leaves out (clock, reset, package ports)
on free sites near the west edge. A master that gains feedthroughs is hardened
as its wrapper (``lane_ft`` in our stacks), and "Stack flow", section "Three
gaps the flow bridges", shows how the wrapper's netlist is put together.

Check
~~~~~

``d2dcheck`` reads the assembly back in a fresh process and shares no code
with the planner::

   d2dcheck plan/assembly/NAME.3dbx > d2dcheck.json

``NAME`` is the bump plan's ``name``. Status 0 means every bump mates and
OpenROAD's ``read_3dbx`` places every bump where ``d2dcheck`` does. Status 1
means at least one finding, and 2 that the check could not run. The findings
(unmated, misaligned, net-mismatch, cell-mismatch) are described in
"d2dcheck". OpenROAD's own structural check can be run on the same assembly
with ``flow/stack/check_3dblox.tcl``.

Outputs
-------

The planner output folder holds everything the later steps need. The exact
layout of each file is in "Data formats", section "Planner output folder".

============================= ===============================================
file                          used for
============================= ===============================================
``report.txt``                reading the result, see below
``decisions.json``            replay after a netlist drop (``--previous``)
``changes.json``              input of ``d2d::apply_changes``
``bumpmaps/DIE.bmap``         bump map of each die in its own frame
``assembly/NAME.3dbx``,       3Dblox assembly for ``read_3dbx`` and
``assembly/DIE.3dbv``         ``d2dcheck``
``sdc/NAME.budget.sdc``       interface budget of each hardened master
``wrappers/MASTER_ft.v``      feedthrough wrapper of a master that gains one
``verilog/DESIGN.v``          die-top netlist with wrappers and channels
============================= ===============================================

``d2d::apply_changes`` adds ``pins/NAME.pins.tcl`` (``place_pin`` commands in
microns), ``masters/MASTER.odb`` for masters without a wrapper, and
``dies/DIE.odb`` with the bumps placed and connected.

Reading the report
------------------

``report.txt`` starts with the frame and the mating tolerance, which is half
the pitch. The sections that follow are these:

=================== ===========================================================
section             what to look at
=================== ===========================================================
Summary             signal and bump counts, links on feedthroughs, and whether
                    the route search was exhaustive
Bond regions        instance pairs of each region, its signal sites and how
                    many lie over an SRAM
Site groups         sites each group could use and how many it took
Routes              every link with the instances it crosses on each die
                    (``|`` marks the bond) and its delay estimate
Edge pins           pins used on each master side against the positions left
                    there
Reasons             every signal on a poor site or a feedthrough route
Changes against     on replay only, every signal added, removed or moved
Notes               placement notes, for example of the unregistered signals
=================== ===========================================================

A signal gets a reason when its site is worse than its best free site by more
than ``poor_site_margin_nm``, when it sits over an SRAM, or when its link runs
through a feedthrough. The specification's "Reasons" section gives the rules.
Each line names the signal, the code and a detail. What to do about each code:

=============== ================================================================
code            what it usually means and what can be changed
=============== ================================================================
``capacity``    the link is fed through other partitions because its ends share
                no region with enough clear sites. This is expected for the
                load-store links, because no bank lies over the ``lsu``. Where
                the ends do share a region, more clear sites there (a larger
                tile, or SRAMs moved from under the bump field) let the link
                bond directly.
``blockage``    the bit sits over an SRAM on one of the dies because its region
                ran out of clear sites. Moving the SRAM slot, or stacking the
                SRAM columns of both dies, frees sites.
``budget``      a cheaper route did not fit the transfer period. Check the
                ``timing`` figures of the bump plan.
``shared_plan`` the site is good for the master summed over every copy but
                poor for this copy. This is the price of one pin plan, and
                only a different floorplan changes it.
``replay``      the site was kept from the previous run although a free site
                is now better. Plan again without ``--previous`` (or with
                ``--full-replan``) when the kept layout no longer matters.
=============== ================================================================

Refusals
--------

A refusal names the object at fault and leaves every input and output as it
was. The full list of planner messages is in the specification, section
"Refusals", and the checks run in the order of that table, so only the first
fault is reported. The usual fixes are these:

==================================================== ==========================================================
message starts with                                  what to change
==================================================== ==========================================================
``<file>: ...`` (JSON, format, key)                  the file named. Every key is checked, and a misspelt key
                                                     is refused rather than ignored.
``bottom die ...`` or ``top die ...: orientation``   the bump plan's ``orient``. The bottom die is R0, and the
                                                     top die is MZ_MY or MZ_MX, because R0 faces away from the
                                                     bond and MZ alone is a mirror image no die can take.
``instance ...: orientation ... refused``            the placement. Use R0 or MX.
``instances ... overlap``                            the placement origins.
``master <m>: size ... is not a multiple``           the tile size, to whole supply periods.
``instance ...: off the bump lattice``               the origin, by the residue given.
``instance ...: supply sites differ``                the orientation or origin of that copy. The supply pattern
                                                     must map onto itself in every copy.
``instance ...: pin tracks differ``                  the master's track offset, or the origin.
``clocks ... have different periods``                the bump plan's ``timing.clocks``.
``bond port ...``                                    the die-top netlists. A bond port exists on both dies, is an
                                                     output on one and an input on the other, and is never inout.
``link ...: pairs ... map differently``              the top die's location. Move it along the row, not across
                                                     it, so every pair keeps one map.
``link ...: the <side> edge ... holds``              the route needs more edge pins than the side has. Fewer bits
                                                     on the links that cross it, or a longer side.
``link ...: no route``                               no candidate fits the period or finds room. Check the timing
                                                     figures and the region's clear sites in the report of an
                                                     earlier run.
``link ...: <n> of <w> bits find no site``           too few clear sites in the region. A larger tile, SRAMs
                                                     moved from under the bump field, or a smaller pitch.
``master <m>: no free <side> edge position``         as for a full edge.
``replay: <n> kept decisions would move``            see "Netlist drop and replay".
==================================================== ==========================================================

The Tcl commands fail with an error that starts with ``d2d:``. The one most
often seen is the stale change list (``the change list is stale and is
refused``): an export changed after planning, so the plan has to be run again.
``die-top net ... has 2 ports`` means a port-to-port ``assign`` is still in the
exported netlist. ``d2dcheck`` exits with status 2 when it cannot read the
assembly, and standard output then holds ``{"error": TEXT}``.

Netlist drop and replay
-----------------------

When the netlist changes after a plan has been hardened, for example when
check bits are added to every lane link, we plan again from the earlier
decisions so that the hardened work moves as little as possible:

::

   d2dplan plan --bumpplan bumpplan.json --clocks clocks.json --out plan_drop --previous plan/decisions.json

Every signal whose name and end instances are unchanged keeps its site, its
pins and its link's route. New signals take free sites by the usual cost, and
removed ones free theirs. The report gets a "Changes against" section that
lists each change, and signals kept on a site that is no longer the best get
the reason ``replay``. The run is refused with ``replay: <n> kept decisions
would move`` when a kept decision can no longer stand (its point is off the
lattice, on a supply site or outside its region, or its route is gone), or
when the kept sites leave too few for the new bits of a region. Then either the
netlist change is reconsidered, or the run is repeated with ``--full-replan``,
which plans from scratch and reports every moved signal. The new exports must
come from the new netlist, because the change list records their hashes.

Worked example: the reduced stack
---------------------------------

The reduced stack (``tests/cases/stack_ci``, described in "CI stack") has the
``lsu`` and two lanes on the compute die (lane 1 mirrored) under a memory die
with two banks, one small SRAM in each lane and bank and three in the
``lsu``. It is the stack that ``make ci-stack`` runs. The commands below run
it step by step in a scratch folder outside the repository, with ``REPO`` set
to the checkout and ``FLOW_HOME`` to ORFS. The figures quoted come from runs
in such a folder on the RTL before the lane result's poison flag and the
edge-cleared SRAM inputs. Most are from a run of commit 558c7ec
(``ci-example``), recorded in "User guide: the reduced stack by hand". The
clock estimate, the pin files, the kept pins and the bank's slacks come from
a later rerun of the same steps with the planner of that time, taken into
this guide at commit 29cfec6. Neither RTL change moves a port before the
drop, and ``make ci-stack`` at commit 0af354f mates the same 278 bumps a
die. Note that
``make -C $REPO`` resolves relative paths against the repository, so every
path given to it must be absolute.

Preparing the inputs
~~~~~~~~~~~~~~~~~~~~

Build the planner, floorplan the three masters and write an abstract LEF of
each. The planner build takes about a minute and a half, because it also
builds the unit tests, and the floorplans about three minutes on three cores.

::

   export REPO=/path/to/checkout
   mkdir ci-example && cd ci-example
   make -C $REPO d2dplan BUILD=$PWD/build
   build/d2dplan/d2dplan --version
   make -C $REPO block-floorplan-all STACK=stack_ci BUILD=$PWD/build FLOW_BLOCK_CORES=3
   for master in lsu lane bank; do
     cp build/flow/stack_ci/$master/results/asap7/$master/floorplan/2_floorplan.odb ${master}_fp.odb
     MASTER_DB=${master}_fp.odb MASTER_LEF=$master.lef openroad -exit -no_init $REPO/flow/stack/master_lef.tcl
   done

Write the die-top netlists with the partitions as black boxes. The command
``stack_files.py die-netlist`` also writes the copy without the forwarded
clock's ``assign`` for the export (it reports "2 port assigns held back" on
the compute die):

::

   rtl=$REPO/tests/cases/stack/rtl
   for die in compute memory; do
     yosys -q -p "read_slang --keep-hierarchy --top ${die}_die -G REDUCED=1 -G CHECK_BITS=0 \
       $FLOW_HOME/platforms/asap7/verilog/fakeram7_64x21.v \
       $rtl/stack_pkg.sv $rtl/reset_sync.sv $rtl/fifo.sv $rtl/secded.sv $rtl/sram_1rw.sv \
       $rtl/ram_queue.sv $rtl/lane.sv $rtl/bank.sv $rtl/lsu.sv \
       $REPO/tests/cases/stack/tops/lanes2/${die}_die.sv" \
       -p "hierarchy -top ${die}_die; proc; opt_clean; write_json ${die}_die.json"
     python3 $REPO/flow/stack/stack_files.py die-netlist --json ${die}_die.json \
       --design ${die}_die --out ${die}_die.v --export-out ${die}_die.export.v
   done

Export
~~~~~~

Build and export each die with a short script, ``die.tcl``:

.. code-block:: tcl

   lappend auto_path $::env(REPO)/src/tcl
   package require d2d

   set die $::env(DIE)
   set lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef]
   set databases {}
   foreach master $::env(MASTERS) {
     lappend lefs $master.lef
     lappend databases $master ${master}_fp.odb
   }

   d2d::build_die_floorplan -placement $::env(REPO)/tests/cases/stack_ci/$die.placement.json \
     -netlist ${die}_die.export.v -lefs $lefs -out $die.odb
   d2d::export_floorplan -die $die -masters $databases -out $die.fp.json

::

   DIE=compute MASTERS="lsu lane" openroad -exit -no_init die.tcl
   DIE=memory MASTERS=bank openroad -exit -no_init die.tcl

Each session ends with ``d2d: wrote floorplan export of die DIE to
DIE.fp.json``. The compute die takes about 30 s, most of it in the quick
placement of the two masters.

Plan
~~~~

Copy the bump plan next to the exports, with the bump cell LEF made absolute,
and plan:

::

   sed "s|\.\./\.\./\.\./flow/common|$REPO/flow/common|" $REPO/tests/cases/stack_ci/bumpplan.json > bumpplan.json
   python3 $REPO/flow/stack/clock_estimate.py --bumpplan bumpplan.json \
     --placements $REPO/tests/cases/stack_ci/compute.placement.json $REPO/tests/cases/stack_ci/memory.placement.json \
     --trees $REPO/tests/cases/stack_ci/clock_trees.json --out clocks.json
   build/d2dplan/d2dplan plan --bumpplan bumpplan.json --clocks clocks.json --out plan

The planner answers at once:

::

   d2dplan: planned 150 bond signals in 32 links on stack_ci, tolerance 960 nm, output in plan

and the summary of ``plan/report.txt`` reads:

::

   registered bond signals  148 in 32 links
   unregistered signals     2
   site groups (units)      74
   signal bumps per die     150
   supply bumps per die     128
   links on feedthroughs    16
   route search             199 nodes, exhaustive

The one bond region (``lane/bank#0``, both lane and bank pairs) has 192 signal
sites, 14 of them over an SRAM, and the plan uses 74 of them. Every lane link
bonds straight up. The 16 load-store links cross at least one lane, so their
64 signals are listed under "Reasons" with the code ``capacity``, because the
``lsu`` has no bank above it. No signal sits over an SRAM.

Let us follow one bit, ``d2d_lsu1_cmd_flit[3]``, from the ``lsu`` to bank 1.
Its route line reads ``u_lsu u_lane0 u_lane1 | u_bank1``, so it passes lane 0
as a feedthrough and bonds in lane 1. The decision file puts it on site
(38, 0), at assembly point (73.920, 0.960) um, and both bump maps hold a
``bump_38_0`` on that net:

::

   compute.bmap:  bump_38_0 d2d_bump 73.920 0.960 d2d_lsu1_cmd_flit[3] d2d_lsu1_cmd_flit[3]
   memory.bmap:   bump_38_0 d2d_bump 18.240 0.960 d2d_lsu1_cmd_flit[3] d2d_lsu1_cmd_flit[3]

The memory die is placed MZ_MY at x = 30.720 um and is 61.440 um wide, so its
die point 18.240 lands at 30.720 + 61.440 - 18.240 = 73.920 um in the
assembly. In lane 1 (MX at x = 61.440 um) the bit leaves on the wrapper's
bond pin ``ft_bank_cmd_flit_b[3]``, which ``applied/pins/lane_ft.pins.tcl``
places at (12.496, 29.760) um in the master frame. MX takes it to die point
(73.936, 0.960), 16 nm east of the bump centre on the nearest M7 track. Bank
1 is also MX, and its ``cmd_flit[3]`` pin at (18.256, 29.760) lands at
(18.256, 0.960) on the memory die, under its own ``bump_38_0``. Lane 0 is R0
and carries the same pin plan, so lane 0 needs no file of its own.

The bank's budget for this bit is ``set_input_delay -max 898 -clock clk_mem``
on ``cmd_flit[3]``, which leaves the bank 1250 - 898 = 352 ps of the period.
That is the ``memory_ps`` share in the decision file's budget entry. The
compute die takes 811 ps, because the bit runs through lane 0 into lane 1
there, and the bond (10 ps) and the transfer's skew allowance (77 ps) make
up the rest. In ``clocks.json`` the ``lsu`` arrives at 103.8 ps with the
compute die fast and bank 1 at 12.8 + 157.8 = 170.6 ps with the memory die
slow. The 66.8 ps between them and the file's 10 ps of uncertainty round up
to the 77 ps.

Apply and check
~~~~~~~~~~~~~~~

Write ``apply.tcl``:

.. code-block:: tcl

   lappend auto_path $::env(REPO)/src/tcl
   package require d2d

   d2d::apply_changes -changes plan/changes.json \
     -exports {compute compute.fp.json memory memory.fp.json} \
     -masters {lsu lsu_fp.odb lane lane_fp.odb bank bank_fp.odb} \
     -dies {compute compute.odb memory memory.odb} \
     -lefs [list $::env(REPO)/flow/common/d2d_bump.lef] -out applied

and run it, then check the assembly:

::

   openroad -exit -no_init apply.tcl
   $REPO/src/d2dcheck/d2dcheck plan/assembly/stack_ci.3dbx > d2dcheck.json; echo "status $?"
   ASSEMBLY=plan/assembly/stack_ci.3dbx openroad -exit -no_init $REPO/flow/stack/check_3dblox.tcl

``d2d::apply_changes`` reports ``applied 3 master and 2 die changes`` and
writes pin files for ``bank`` (74 pins), ``lane_ft`` (202, of which 32 are
tie outputs for unused channel inputs) and ``lsu`` (64).
``d2dcheck`` exits with status 0, with 278 of 278 bumps matched on each die
and all 556 positions the same under ``read_3dbx``, and ``check_3dblox``
ends with ``2 dies, 0 markers``.

Harden
~~~~~~

A master without a wrapper is hardened with its planned pins and budget:

::

   make -C $REPO block-harden STACK=stack_ci MASTER=bank BUILD=$PWD/build FLOW_BLOCK_CORES=3 \
     PINS=$PWD/applied/pins/bank.pins.tcl BUDGET=$PWD/plan/sdc/bank.budget.sdc

The bank took 10 to 13 minutes on three cores and 12 minutes on one. Its
final ORFS report gives a setup slack of +142.9 ps at the slow corner and a
hold slack of +5.3 ps at the fast corner on ``clk_mem``, and the router ends
with no violation. The block check then compares the routed pins with the pin
file:

::

   make -C $REPO block-check STACK=stack_ci MASTER=bank VARIANT=hard BUILD=$PWD/build \
     PINS=$PWD/applied/pins/bank.pins.tcl

It passes 10 of 10 checks, with all 74 planned pins where the pin file puts
them and the two ports outside the plan (``clk`` and ``rst_n``) on free
sites. The ``lsu`` is hardened the same way. ``lane_ft`` needs the combined
netlist described in "Stack flow", so for a whole stack ``make ci-stack`` is
the simpler way.

Netlist drop
~~~~~~~~~~~~

The netlist drop of our stacks adds SECDED check bits to every lane link,
which in the reduced stack widens each lane link from 42 to 54 bits. The
masters and the die tops change, so the inputs are made again in a folder of
their own, with ``CHECK_BITS 1`` for the lane and the bank:

::

   mkdir drop && cd drop
   make -C $REPO block-floorplan-all STACK=stack_ci BUILD=$PWD/build FLOW_BLOCK_CORES=3 \
     lane_PARAMS="REDUCED 1 CHECK_BITS 1" bank_PARAMS="REDUCED 1 CHECK_BITS 1"

Then the master copies and LEFs, the die-top netlists (with
``-G CHECK_BITS=1``) and the two exports are made as before, with
``die.tcl``, ``apply.tcl`` and ``bumpplan.json`` copied from the folder
above. The plan replays the first one:

::

   ../build/d2dplan/d2dplan plan --bumpplan bumpplan.json --clocks ../clocks.json --out plan --previous ../plan/decisions.json

On the current RTL the drop adds 24 bits, so the replay plans
2 x (54 + 32) + 2 = 174 bond signals, and each die carries 302 bumps with
the 128 supply bumps. The run quoted here was made before the poison flag,
when the reduced lane link had 53 bits with check bits. It planned 172 bond
signals, 22 more than before. The report's "Changes against
../plan/decisions.json" section listed the 22 added bits with their sites
(for example ``added d2d_lane0_rd_data[26] at site (24, 14)``), and none was
removed or moved. All 150 earlier signals kept their sites, all 340 earlier
pins kept their rectangles, and no route changed. Thirty kept signals
carried the reason ``replay``, because a free site would have been cheaper
for them. ``d2dcheck`` matched 300 of 300 bumps on each die, and
``d2d::apply_changes`` accepted the new change list with the new exports.
The first change list is refused against the new exports as stale.

Full-size stacks
----------------

Stacks A and B run the whole chain with ``make planner-a`` and ``make
planner-b``, and ``make baseline-a`` and ``make baseline-b`` build the stock
flow on the same floorplans for comparison. Each takes a few hours on the
whole machine, so both are meant for a release, not for every change.

Stack B
~~~~~~~

Stack B has the ``lsu`` and five lanes on the compute die, alternating R0
and MX from the west, and five banks on the flipped memory die. The memory
die is placed 20480 nm west of the ``lsu``'s east edge (eight pitches, two
supply periods), so bank k lies over the east part of lane k and the west
part of lane k + 1, and bank 0 reaches over the ``lsu``'s east edge. The offset
must be a whole number of supply periods, along the row only, because every
copy of a master has to see the same supply sites and the same lane-to-bank
map.

Under the offset the bits of bank k bond in two strips. The lane link of
bank k bonds over lane k, in the strip from the lane's west edge to 51.2 um,
and the LSU link of bank k bonds one lane earlier, in the 20.48 um strip at
the east end of lane k - 1 (of the ``lsu`` for bank 0). Each strip needs its
bits with check bits and 20% spare on sites clear on both dies, so stack B's
lane, bank and ``lsu`` keep their SRAMs west of 48.7 um in their own frames.
Stack A's lane has a column at 60.858 um, which is why stack B has slot files
of its own. The specification's "Stack B offset" section gives the counts.

Stack B's refusals show what goes wrong when the arrangement breaks one of
these rules. Each leaves no output folder:

================================================ ============================================================================
change to stack B                                refusal
================================================ ============================================================================
lane 2 turned to MY                              ``instance u_lane2 on die compute: supply sites differ from u_lane0,
                                                 residue (3, 0) sites``
memory die moved north by one pitch              ``instance u_bankK on die memory: supply sites differ ..., residue (0, 3)
                                                 sites``
memory die moved north by one supply period      ``link ...: pairs ... map differently, residue (0, 20480) nm``
memory die moved east by 1000 nm                 ``instance u_bankK on die memory: off the bump lattice, residue (1560, 0) nm``
================================================ ============================================================================

A move across the row by a whole supply period keeps every supply site, but
the R0 and MX pairs of a lane link then map by different translations, twice
the move apart. The off-lattice residue is given in the die's own frame, which is mirrored
for the memory die, so 1000 nm east reads as 1560 nm (2560 less 1000).
``tests/plan/test_stack_b_refusals.py`` runs all four.

The netlist drop at full size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make drop-a`` and ``make drop-b`` repeat the reduced stack's drop on a
full-size stack. They need the stack's run before the drop in the same build
folder (``make planner-b`` and ``make baseline-b``, say). The planner's flow
replays that run's ``decisions.json`` with ``CHECK_BITS=1`` into
``build/stack/stack_b_drop``, and the ``kept-signals`` step compares the pin
and bump files before and after and fails if any kept signal moved:

::

   make drop-plan-b    # the replay and the kept-signal check, no hardening
   make drop-b         # both flows after the drop, hardened and judged

Only the masters whose ports change are hardened again. A block whose pins,
budget, wrapper and synthesized netlist all equal those of the run before the
drop is copied from that run, and the baseline does the same for a master
whose parameters do not name ``CHECK_BITS`` and whose budget is unchanged.
In our stacks the baseline keeps its ``lsu``. The planner's ``lsu`` is
hardened again, because the check logic lengthens the bank's estimate behind
the LSU link ports, which moves the split of those links. In the first
drop run of stack B, for example, ``cmd_flit[0]`` went from 706 / 435 to
695 / 446 ps (run record "Netlist drop at full size on stacks A and B"). The
baseline is otherwise rebuilt from its
own script on the new netlist. ``make release-drop-a`` and ``make
release-drop-b`` add the comparison, the die equivalence with the check bits
on and block sign-off. ``make noise-drop-a`` and ``-b`` then rebuild the
drop baseline's ``lane_ft`` at four clock uncertainties and time the compute
die each time, and ``make noise-memory-drop-a`` and ``-b`` do the same with
its ``bank`` for the memory die, which gives the rerun spread that each
die's internal timing is judged against. When the replay is refused, ``STACK_FULL_REPLAN=1``
plans from scratch and the report lists every moved signal.

Limits
------

Everything known to be missing or weak is listed in "Known issues". The
points a block owner meets first are these:

* The clock and reset bumps (``d2d_clk_mem``, ``d2d_rst_mem_n``) get no
  partition pin. The die top routes them.
* Clocks, resets and package ports of a partition get no planned pin, and the
  block flow puts them on free sites by the west edge.
* A die-top net may carry one port only. Port-to-port assigns must be taken
  out of the exported netlist and put back for the die top.
* The wrapper's buffers are library cells that the RTL reader of the block
  flow does not know, so a wrapper is hardened from the master's synthesized
  netlist followed by the wrapper.
* For the clock arrival that the budgets count from, and for the channel
  inputs that carry nothing in a copy, see the specification.
* The die-top M8 stripe width and bridge spacing are typed into the planner.
  A change in the die-top flow must be made in the planner as well.
* The route search stops at 400,000 nodes and keeps the best plan found. The
  report's summary says when this happened.
