Data formats
============

The planner, the Tcl layer, the mating checker and the flows exchange five
files: the bump plan, the floorplan export of each die, the decision file, the
change list and the written assembly with its bump maps. Every file named here
is JSON except the assembly files, which are the 3Dblox YAML dialect that
OpenROAD's ``read_3dbx`` reads, and the bump maps, which are its plain text
bump map format. A reader refuses a file whose ``format`` key it does not
know, a missing required key and any unknown key, with a message that names
the file and the key.

Units and frames
----------------

Every length is an integer number of nanometres (ASAP7 as installed has 1000
database units a micron, so a database unit is a nanometre). Times are integer
picoseconds.

There are three frames.

========== ======================================================================
frame      definition
========== ======================================================================
master     a partition master's own frame, origin at its lower-left corner
die        a die's own frame as its designer sees it from the front side
assembly   the bottom (compute) die's frame; every bump pair meets at one point
========== ======================================================================

An instance is placed in its die with an ``origin`` that is the lower-left
corner of its placed footprint, as OpenDB reports ``getLocation`` for a block
whose master has its origin at (0, 0). For a master of size (W, H) a master
point (u, v) lands in the die at:

====== ========================
orient die point
====== ========================
R0     (ox + u, oy + v)
MX     (ox + u, oy + H - v)
MY     (ox + W - u, oy + v)
R180   (ox + W - u, oy + H - v)
====== ========================

MX is a mirror across the x axis (DEF ``FS``), MY across the y axis (DEF
``FN``). R180 and every 90-degree orientation are refused, because instances
are mirrored, never turned.

A die is placed in the assembly by its 3Dblox ``orient`` and ``loc``. The
convention is the one ``read_3dbx`` applies, pinned by the test
``tests/threedblox`` with an asymmetric bump. For a die of size (Wd, Hd) at
``loc`` (lx, ly):

========= ==========================
orient    assembly point of (x, y)
========= ==========================
R0        (lx + x, ly + y)
MZ_MY     (lx + Wd - x, ly + y)
MZ_MX     (lx + x, ly + Hd - y)
MZ        (lx + x, ly + y)
========= ==========================

``loc`` is the lower-left corner of the placed die in every orientation, and
(Wd, Hd) is the chiplet's ``design_area``. MZ turns the face over without a
mirror, which is why a die written for MZ_MY and placed MZ mates nowhere.

This table is the one the pinning test asserts. If ``read_3dbx`` is found to
differ, the test fails and the table and both programs change together.

The planner accepts the bottom die only as R0 with its bonding face up, and the
top die only as MZ_MY or MZ_MX with its bonding face down. MZ alone and R0 for
the top die are refused.

Bump plan
---------

Written by the user before planning and never changed by the planner. Pitch,
lattice origin and supply pattern are inputs, never outputs.

.. code-block:: json

   {
     "format": "d2d-bumpplan-1",
     "name": "stack_a",
     "pitch_nm": 2560,
     "lattice_origin_nm": [1280, 1280],
     "supply_pattern": {
       "period": [4, 4],
       "sites": [ {"offset": [0, 0], "net": "VDD"},
                  {"offset": [0, 3], "net": "VDD"},
                  {"offset": [2, 1], "net": "VSS"},
                  {"offset": [2, 2], "net": "VSS"} ]
     },
     "bump_cell": "d2d_bump",
     "pad_nm": 1200,
     "bond_port_pattern": "d2d_*",
     "unregistered": {"d2d_clk_mem": "clock", "d2d_rst_mem_n": "reset"},
     "dies": [
       {"name": "compute", "floorplan": "compute.fp.json", "role": "bottom",
        "orient": "R0", "loc_nm": [0, 0], "z_um": 0.0, "thickness_um": 50.0},
       {"name": "memory", "floorplan": "memory.fp.json", "role": "top",
        "orient": "MZ_MY", "loc_nm": [81920, 0], "z_um": 50.0, "thickness_um": 50.0}
     ],
     "timing": {
       "clocks": {
         "compute": {"name": "clk_core", "port": "clk", "period_ps": 1250},
         "memory":  {"name": "clk_mem",  "port": "clk", "period_ps": 1250}
       },
       "bond_delay_ps": 10,
       "hold_margin_ps": 20,
       "wire_delay_ps_per_um": 1.0,
       "feedthrough_delay_ps": 30,
       "register_delay_ps": 100,
       "hold_corner_ratio": 0.43,
       "package": {
         "input_delay_ps": {"max": 300, "min": 0},
         "output_delay_ps": {"max": 160, "min": -60},
         "reset_ports": ["rst_core_n", "rst_mem_n"],
         "reset_max_delay_ps": 1250,
         "clock_transition_ps": 20,
         "clock_source_latency_ps": 0
       }
     },
     "poor_site_margin_nm": 5120,
     "assembly_lef": {
       "tech": "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
       "cells": ["../../../flow/common/d2d_bump.lef"]
     }
   }

Every key shown is required except ``unregistered`` (default: none),
``poor_site_margin_nm`` (default: twice the pitch) and ``assembly_lef``. The
optional ``timing.hold_corner_ratio`` (above 0, at most 1, default 1) is the
fast corner's delay over the slow corner's, which scales the hold bound of
"Budgets" in the specification. The test stacks give 0.43. The
optional ``timing.die_skew_ps`` is one skew allowance for every transfer, used
only when the planner is given no clock arrival file. The test stacks give the
file and leave the key out, as in the stack A bump plan above. Without ``assembly_lef`` the chiplet definitions name no LEF and
``read_3dbx`` refuses the assembly.

=========================== ===================================================
key                         meaning
=========================== ===================================================
``pitch_nm``                bump pitch, same in x and y; a multiple of 320
``lattice_origin_nm``       one bump centre in the assembly frame
``supply_pattern``          site (i, j) counted from the origin is a supply
                            site when (i mod Px, j mod Py) is listed; negative
                            indices use the mathematical modulus
``bump_cell``               LEF master of every bump, signal and supply alike
``pad_nm``                  pad side; a signal pin lies inside this square
``bond_port_pattern``       glob on die-top port names that cross the bond
``unregistered``            bond ports that are not registered on both sides
``dies[].floorplan``        path of that die's floorplan export, relative to
                            the bump plan
``dies[].role``             ``bottom`` or ``top``; exactly one of each
``timing``                  figures the budget split works from
``timing.package``          budgets of the ports outside the plan (see below)
``poor_site_margin_nm``     a bit whose site cost exceeds its best free site's
                            by more than this gets a reason code
``assembly_lef``            technology LEF and bump cell LEFs written into each
                            chiplet definition as absolute paths; ``$NAME``
                            and ``${NAME}`` are taken from the environment and
                            a relative path counts from the bump plan
=========================== ===================================================

The ``package`` block gives the outside timing of every port that is not a
registered bond port. Its figures are in picoseconds and count from the
registers' mean clock arrival, and the specification derives them under
"Package interface", where all but the reset bound are marked as assumed.

=========================== ===================================================
key                         meaning
=========================== ===================================================
``input_delay_ps``          ``max`` and ``min`` input delay of a package input
                            and of a reset; ``min`` may not exceed ``max``
``output_delay_ps``         ``max`` and ``min`` output delay of a package output
``reset_ports``             die ports that carry an asynchronous reset, besides
                            the unregistered bond signals of class ``reset``
``reset_max_delay_ps``      bound on every path from a reset port
``clock_transition_ps``     transition at a partition clock pin before the tree
``clock_source_latency_ps`` source latency at a partition clock pin, a
                            placeholder until the die clock is measured
=========================== ===================================================

Floorplan export
----------------

Written by ``d2d::export_floorplan`` for one die, from the die's floorplan
database and a quick placement of a copy of each master.

.. code-block:: json

   {
     "format": "d2d-floorplan-1",
     "die": "compute",
     "design": "compute_die",
     "size_nm": [290000, 60000],
     "pin_layer": {"name": "M7", "direction": "vertical",
                   "pitch_nm": 64, "offset_nm": 16, "width_nm": 32},
     "masters": {
       "lane": {
         "size_nm": [57600, 57600],
         "clock_port": "clk",
         "ports": [
           {"name": "rd_data[3]", "bus": "rd_data", "bit": 3,
            "direction": "input"}
         ],
         "blockages": [
           {"kind": "sram", "rect_nm": [2000, 4000, 10360, 46000],
            "layers": ["M1", "M2", "M3", "M4"]}
         ],
         "registers": {"rd_data[3]": [31000, 12000]}
       }
     },
     "instances": [
       {"name": "u_lane0", "master": "lane", "origin_nm": [57600, 0],
        "orient": "R0"}
     ],
     "ports": [
       {"name": "d2d_lane0_rd_data[3]", "direction": "input"}
     ],
     "nets": [
       {"name": "d2d_lane0_rd_data[3]",
        "port": "d2d_lane0_rd_data[3]",
        "pins": [{"instance": "u_lane0", "pin": "rd_data[3]"}]}
     ]
   }

``ports`` lists every die-top port, bond ports and package ports alike.
``nets`` lists every die-top net with its die-top port (or ``null``) and the
instance pins on it, so that the planner can write the new die-top netlist.
A one-bit port has ``bus`` equal to its name and ``"bit": null``.
``clock_port`` is ``null`` when no port reaches a clock pin. An instance turned
by 90 degrees is exported under its OpenDB name (for example ``R90``), so that
the planner can refuse it.
A bond signal is a die-top port that matches ``bond_port_pattern`` on both
dies under the same name, an output on one die and an input on the other
(``inout`` is refused). ``registers`` gives, for each master port bit, the
master-frame location of the register or SRAM pin it reaches first, taken from
the quick placement; a bit with no register gets the port's own master centre.

Die placement
-------------

Written by the user for each die of a test stack and read by the Tcl layer to
build the die floorplan database. It holds only what the floorplan fixes.

.. code-block:: json

   {
     "format": "d2d-placement-1",
     "die": "compute",
     "design": "compute_die",
     "size_nm": [368640, 71680],
     "instances": [
       {"name": "u_lsu",   "master": "lsu",  "origin_nm": [0, 0],      "orient": "R0"},
       {"name": "u_lane0", "master": "lane", "origin_nm": [81920, 0],  "orient": "R0"},
       {"name": "u_lane1", "master": "lane", "origin_nm": [153600, 0], "orient": "MX"},
       {"name": "u_lane2", "master": "lane", "origin_nm": [225280, 0], "orient": "R0"},
       {"name": "u_lane3", "master": "lane", "origin_nm": [296960, 0], "orient": "MX"}
     ]
   }

Instance names are the die-top netlist's instance names. Origins follow the
instance convention above and lie on the bump lattice's cell corners.

Clock arrival
-------------

Given to ``d2dplan plan`` with ``--clocks`` and to the baseline script, and
written again from the routed dies by ``flow/sta/check_clock.py``. It holds
the mean clock arrival of every instance's registers in ps at each corner.

.. code-block:: json

   {
     "format": "d2d-clock-1",
     "source": "floorplan estimate by flow/stack/clock_estimate.py",
     "corners": ["slow", "fast"],
     "uncertainty_ps": 10,
     "dies": {
       "compute": {"entry": {"slow": 0.0, "fast": 0.0},
                   "instances": {"u_lsu": {"slow": 207.7, "fast": 130.0},
                                 "u_lane0": {"slow": 193.2, "fast": 120.1}}},
       "memory":  {"entry": {"slow": 17.3, "fast": 14.5},
                   "instances": {"u_bank0": {"slow": 192.2, "fast": 119.8}}}
     }
   }

=============================== ===============================================
key                             meaning
=============================== ===============================================
``corners``                     corner names; every time below gives each
``uncertainty_ps``              optional, default 0: added to every
                                transfer's worst arrival difference before
                                it is rounded up, to cover the estimate's
                                error
``dies.D.entry``                arrival of die D's clock entry (its clock port
                                or clock bump) from the common source, with
                                the bottom die at that corner, because the top
                                die's clock crosses the bottom die first
``dies.D.instances.I``          mean arrival of instance I's registers from
                                die D's clock entry, with die D at that corner
=============================== ===============================================

Both dies must be present and every instance of the bump plan's floorplans
must be named once. Times are finite and not negative. Unknown keys are
refused.

The estimate is made from figures that the flows keep beside each stack's
placements (``clock_trees.json``, format ``d2d-trees-1``). The planner's
estimate reads that file. A stack may keep a second file in the same format,
``clock_trees.baseline.json``, with the trees of the baseline's blocks, and
``make baseline-plan`` then reads it in place of the first. The clock arrival
file that ``check_clock`` writes from the routed dies has no
``uncertainty_ps``, because its arrivals are measured.

=============================== ===============================================
key of ``clock_trees.json``     meaning
=============================== ===============================================
``corners``                     corner names, as in the clock arrival file
``masters.M.tile_nm``           tile size of master M
``masters.M.insertion_ps``      mean register arrival from M's clock port at
                                each corner, with an ideal ramp on the port
``die_wire``                    ``ohm_per_um`` and ``ff_per_um`` of the die
                                top's clock wire, and ``pin_ff``, the load of
                                a partition clock pin (its internal net and
                                root buffers)
``driver``                      the package clock buffer at each corner:
                                ``ps_per_ff`` of delay, and ``ramp_ps`` plus
                                ``ramp_ps_per_ff`` of output ramp
``root_ramp``                   ``transition_ps`` (rising) and, for each
                                corner, ``added_ps``: the insertion that a
                                ramp at a partition's clock pin adds to its
                                tree, taken straight on past the last point
``uncertainty_ps``              copied into the clock arrival file
=============================== ===============================================

Each object and the file carry a ``source`` line saying where the figures
come from.

``make tree-figures STACK=S RUN=R TREE_SOURCE=TEXT`` measures the tree
figures again on the routed blocks of a run (``R/blocks/S``, one hardened
block for each master as ``R/plan/harden.txt`` lists them). The planner's
chain keeps these elsewhere, so ``TREE_BLOCKS`` and ``TREE_HARDEN`` name the
blocks folder and the list (``build/stack/S/blocks/S`` and
``build/stack/S/harden.txt``), and ``TREE_START`` the tree file to start from
(the stack's ``clock_trees.json`` unless given). For each block and
corner, ``flow/sta/tree_insertion.tcl`` gives the mean register arrival from
the clock port at every ramp of ``root_ramp.transition_ps``, which must start
at 0. ``flow/sta/tree_figures.py`` then writes ``R/trees/clock_trees.json``,
a copy of the starting file in which each master's ``insertion_ps`` is its
block's arrival at 0 ps (rounded to 0.1 ps) and ``root_ramp.added_ps`` at
each ramp is the mean over the blocks of the arrival there less the arrival
at 0 ps. Every other figure is carried over. It stops with an error when a
master has no hardened block, a log is missing, a log names another block or
corner, a measurement line cannot be read, a ramp has no figure or two, or a
block has no register on its clock.

Decision file
-------------

Written by ``d2dplan plan`` as ``decisions.json``. It is the replay input of
the next run and records every choice with its reason.

.. code-block:: json

   {
     "format": "d2d-decisions-1",
     "inputs": {"bumpplan": "<sha256>",
                "floorplans": {"compute": "<sha256>", "memory": "<sha256>"}},
     "tolerance_nm": 960,
     "links": [
       {"name": "d2d_lsu2_cmd", "source": {"die": "compute", "instance": "u_lsu"},
        "sink": {"die": "memory", "instance": "u_bank2"},
        "width": 48,
        "route": [
          {"die": "compute", "instance": "u_lsu",   "role": "source"},
          {"die": "compute", "instance": "u_lane0", "role": "feedthrough"},
          {"die": "compute", "instance": "u_lane1", "role": "feedthrough"},
          {"die": "compute", "instance": "u_lane2", "role": "bond"},
          {"die": "memory",  "instance": "u_bank2", "role": "sink"}
        ],
        "channel": {"master": "lane", "index": 2}}
     ],
     "signals": [
       {"name": "d2d_lsu2_cmd[5]", "link": "d2d_lsu2_cmd",
        "site": [41, 7], "assembly_nm": [79680, 14400],
        "cost_nm": 8100, "best_free_cost_nm": 7400,
        "reason": null}
     ],
     "pins": [
       {"master": "lane", "port": "ft_bond_0[5]", "layer": "M7",
        "rect_nm": [30720, 14064, 30752, 14736], "kind": "bond"}
     ],
     "budgets": [
       {"signal": "d2d_lsu2_cmd[5]", "period_ps": 1000,
        "compute_ps": 640, "memory_ps": 290, "bond_ps": 10, "skew_ps": 60,
        "hold_min_ps": {"compute": 56, "memory": 24}}
     ]
   }

``pins[].kind`` is ``bond``, ``edge``, ``feedthrough`` or ``tie``. ``channel`` is
present only on a link that passes through a feedthrough channel.
An unregistered signal has ``"link": null`` in ``signals``. In ``budgets``,
``compute_ps`` and ``memory_ps`` are each die's share of the period, counted
from the mean clock arrival of the registers of the instance that holds the
port, and ``hold_min_ps`` is the least register-to-bump or bump-to-register
delay each die guarantees. ``skew_ps`` is the transfer's skew allowance (see
"Clock arrival"). A bond input's minimum delay is the other die's
``hold_min_ps`` plus ``bond_ps`` less ``skew_ps``. ``inputs.clocks`` is the
SHA-256 of the clock arrival file, present when one was given.
``reason`` is ``null`` or an object ``{"code": C, "detail": TEXT}`` with C one
of ``capacity``, ``blockage``, ``shared_plan``, ``budget`` or ``replay``.

Change list
-----------

Written by ``d2dplan plan`` as ``changes.json`` and applied by
``d2d::apply_changes``. It carries the hash of every export it was planned
from, and ``d2d::apply_changes`` refuses it when a die's current export hashes
differently.

.. code-block:: json

   {
     "format": "d2d-changes-1",
     "inputs": {"floorplans": {"compute": "<sha256>", "memory": "<sha256>"}},
     "masters": {
       "lane": {
         "hardened_as": "lane_ft",
         "wrapper": "wrappers/lane_ft.v",
         "pins": [
           {"port": "rd_data[3]", "layer": "M7",
            "rect_nm": [30720, 14064, 30752, 14736]}
         ]
       }
     },
     "dies": {
       "compute": {
         "netlist": "verilog/compute_die.v",
         "bumpmap": "bumpmaps/compute.bmap",
         "bumps": [
           {"inst": "bump_41_7", "cell": "d2d_bump",
            "center_nm": [79680, 14400], "net": "d2d_lsu2_cmd[5]"}
         ]
       }
     }
   }

``wrapper`` is present only for a master that gains feedthroughs. A master's
pins cover its bond, edge and tie pins only. A port that no pin names (clock,
reset, package ports) is placed by the block flow on a free signal site near
the west edge.
``hardened_as`` is the master name after feedthroughs are added; it equals the
original name when the master gains none. Pin rectangles are in the master
frame of the hardened master. Bump centres are in the die frame. Paths are
relative to the change list.

``d2d::apply_changes`` writes into its own folder:

============================ ==================================================
path                         content
============================ ==================================================
``pins/MASTER.pins.tcl``     ``place_pin`` commands of each hardened master
``masters/MASTER.odb``       floorplan of each master without a wrapper, pins
                             placed
``dies/DIE.odb``             die floorplan from the rewritten netlist, with
                             partitions placed as before and bumps placed and
                             connected
============================ ==================================================

Planner output folder
---------------------

``d2dplan plan --bumpplan FILE --out DIR [--previous DECISIONS] [--full-replan]``
writes into a scratch folder beside ``DIR`` and renames it to ``DIR`` only
when every stage has passed. On any refusal it prints one line starting with
``d2dplan: error:`` to standard error, exits with status 2 and leaves ``DIR``
and every input as they were.

========================== ====================================================
path in DIR                content
========================== ====================================================
``decisions.json``         decision file
``changes.json``           change list
``bumpmaps/DIE.bmap``      bump map of each die, in its die frame
``assembly/NAME.3dbx``     the assembly: stack, connection, includes
``assembly/DIE.3dbv``      chiplet definition of each die with its region
``sdc/MASTER.budget.sdc``  interface budget of each hardened master
``wrappers/MASTER_ft.v``   feedthrough wrapper of each master that gains one
``verilog/DESIGN.v``       die-top netlist rewritten for wrappers and feedthroughs
``report.txt``             frame, tolerance, summary and reason of every signal
                           on a poor site or a feedthrough route
========================== ====================================================

Each ``sdc/MASTER.budget.sdc`` is SDC in picoseconds. For each port it
budgets it holds ``set_input_delay`` or ``set_output_delay`` lines with
``-max`` or ``-min`` and ``-clock NAME`` written exactly so, where NAME is the
master's own clock from the bump plan, on ``[get_ports {PORT}]``. Pass-through
ports get ``set_max_delay`` and ``set_min_delay`` lines instead. The block flow
reads each ``-clock NAME`` against the registers' mean clock arrival and gives
ports the file does not name half a period each way.

A wrapper ``wrappers/MASTER_ft.v`` instantiates the master as ``u_core`` and
joins each pass-through input to its output by one ``BUFx2_ASAP7_75t_R`` a
bit. A channel input that some copy leaves unused gets a tie output of the
same width, named with ``_tie`` after the bus (``ft_bank_cmd_flit_w3_tie`` for
``ft_bank_cmd_flit_w3``), and each of its bits is driven by its own
``TIELOx1_ASAP7_75t_R``. The tie pin of a bit has kind ``tie`` and lies two
tracks further from the edge than the channel pin, at the same height.

In the die-top netlist every partition input has a driver. Where a copy leaves
a channel input unused, the input and the tie output beside it share a net of
their own, named after the instance and the tie bus
(``u_lane3_ft_bank_cmd_flit_w3_tie[5]``). A tie output stays unconnected in the
copies that use its channel, and the netlist holds no constant.

Bump map
--------

One line a bump: instance name, bump cell, x and y of the bump centre in the
die frame in microns with three decimals, port name and net name. Supply bumps
carry their supply net as both port and net. A line with ``#`` in its first
column is a comment. Every other line must have exactly six fields.

::

   # d2dplan bump map, die compute, frame die, unit um
   bump_41_7 d2d_bump 79.680 14.400 d2d_lsu2_cmd[5] d2d_lsu2_cmd[5]

Mating check report
-------------------

``d2dcheck ASSEMBLY.3dbx`` prints JSON on standard output and exits with
status 1 when any finding is reported, 2 when it cannot run, and 0 otherwise.

.. code-block:: json

   {
     "frame": "assembly frame: top memory MZ_MY at (0.000, 0.000) um ...",
     "tolerance_um": 0.96,
     "tolerance_source": "derived from bump pitch",
     "interfaces": [
       {"connection": "d2d", "top": "memory.front", "bottom": "compute.front",
        "top_bumps": 900, "bottom_bumps": 900, "matched": 900,
        "by_kind": {}, "findings": []}
     ],
     "read_3dbx": {"compared": 1800, "differing": 0}
   }

Finding kinds are ``unmated``, ``misaligned``, ``net-mismatch`` and
``cell-mismatch``. A finding holds ``kind`` and ``message``, with ``top_bump``
or ``bottom_bump`` or both, and a ``misaligned`` finding also holds
``distance_um``. ``matched`` counts the pairs with no finding. ``read_3dbx``
also holds ``findings`` of kind ``read-3dbx-mismatch``, or ``skipped`` with a
reason when ``--no-read-3dbx`` is given. On status 2 the output is
``{"error": TEXT}``.
