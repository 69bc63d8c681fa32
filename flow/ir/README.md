# Static IR drop

The supply of a cell rail on the memory die passes four levels in series: the
compute die grid, the bond, the memory die grid and the bank's own grid. A
rail on the compute die passes two, the compute die grid and its partition
grid. The specification shares the 35 mV static limit between the levels
("Supply pattern and IR drop"), so each level is analysed on its own with
OpenROAD's PSM and the figures are then added along every path. Every run
reads the routed databases of a run folder and writes nothing back.

## Levels

| level | database | fed at | load | share |
|---|---|---|---|---|
| partition grid | `6_final.odb` of each hardened master | its M7 straps under every supply bump site of the master frame | its own cells | 20 mV |
| memory die grid | `die/memory/2_route.odb` | every supply pad | each bank at its supply sites | 4 mV |
| bond | none | | each memory pad's share of its bank | 1 mV, estimate only |
| compute die grid | `die/compute/2_route.odb` | both ends of every M9 strap, at the north and south edges | each partition at its supply sites, and each bank's current at the compute pads under the bank's own pads | 10 mV |

A partition is fed at the same points on the die top where its own analysis
feeds it, so the two figures add without counting a strap twice. The feed
points of a master come from the bump plan's supply pattern, mapped through
every instance of the master and checked to be the same in each. Each point
must have a strap of its net under the pad, and a die feed point must be the
centre of a pad of its net or lie on a die-top M9 strap of that net. This
matters because PSM moves a feed point that hits no metal to the nearest node
of the grid without a warning.

The compute die's feed points stand for the package feed along its north and
south edges. `ir_inputs.py --strap-feed` puts one at each end of every M9
strap, by the same rule that `flow/die/floorplan.tcl` places the straps (the
gap east of each supply column of the bottom die, at the supply period), as a
square touching the die edge and as wide as the gap less the M9 spacing on
either side. On stack A that is 72 points a net, 16 of them over the `lsu`.
A strap that the floorplan did not build leaves its points off metal, and the
run stops. `make ir` passes `--strap-feed` unless `DIE_M9_STRAPS=0`, and then
the feed points are the outermost pad row of each net at either edge, for die
tops built without straps.

Each strap end is an ideal source at the nominal voltage. The package, its
connection to the die edge and any edge ring are outside the model, and the
die top draws no ring, so the figure is the drop of the die top and the
partition straps alone. PSM does take the feed at the strap end and not at
the first node inside the die. On a compute die of stack A at 1920 nm (design
figure), moving the VSS feed points from the strap ends to the first VSS
stripe, 3.84 um in, lowered the VSS figure from 29.0 to 21.1 mV.

Each level runs with two loads:

* `sta`: the master's own power from OpenSTA at the typical corner (TT
  libraries, 0.7 V) with the routed SPEF and the block's final SDC. Every
  primary input toggles at `IR_ACTIVITY` (0.2) transitions a clock period
  with a duty of 0.5, and OpenSTA propagates that through the logic. The
  fakeram macros take the power their Liberty gives.
* `design`: a power density over the tile, by default the specification's
  design figure of 3.6 W/mm2 (18.5 mW for a 71.68 um stack A lane tile), shared between the
  cells and macros in proportion to their area. `IR_DESIGN_W_PER_MM2` sets
  the density, for example to a measured figure. The summary names it and
  fails any partition whose design power is not that density over its tile,
  so a stale result at another density cannot pass.

At the die level every partition draws its master's power evenly at the
supply sites of each net over it. The load points are small cells from
`ir_load.lef`, each with one M7 pin placed on the strap under its site.

The bond is not analysed. Its figure is the largest pad current (a bank's
current over its pads of one net) times the 1 ohm of pad interface that the
specification assumes.

## Supply reach

Before each die-top analysis every partition copy is checked twice. Its VDD
and VSS pins must be on the die's VDD and VSS nets, because a pin that is off
its net is not part of PSM's network and no grid check would see it. Then
`check_power_grid` must find every shape of each net connected, and a
partition whose straps have no path to a pad is named in `reach.tsv`.

## PSM habits

| habit | what the scripts do |
|---|---|
| M8 and M9 have no resistance in the platform (PSM-0021) | `set_layer_rc` gives them the extraction rules' 8.4e-3 and 8.9e-3 after the platform's `setRC.tcl` |
| `set_pdnsim_inst_power` is added to the power OpenSTA finds, not put in its place | the design-figure run reads only the SRAM-flavour inverter library, for its units, so no block cell has a Liberty view |
| an abstract's supply pins are joined at one node through 1 mOhm links, and the instance current is drawn there | the die-top run copies each strap pin as a wire of its net, takes the partition pins off their nets in that session, and draws the current with load cells |
| a net with placed pins uses them as sources | every run gives its own feed points with `-vsrc` |

## Make targets

| target | what it runs |
|---|---|
| `make ir RUN=DIR STACK=NAME` | every level of one run folder, the reach check and the summary, in `build/ir/NAME_RUNFOLDER` |
| `make ir-a` | the same on the stack A baseline |
| `make ir-selftest RUN=DIR STACK=NAME` | every check on broken copies of a run that `make ir` has analysed |
| `make ir-test` | feed points, loads and judging on the committed stack A files, with bad inputs, and the die-top M9 straps of a stand-in die with one supply period a tile at 1920, 2560 and 2880 nm |
| `make ir-standin [STANDIN_PITCH=nm STANDIN_TILE=nm]` | the compute die grid of a stand-in die at the design figure, in `build/ir/standin_PITCH` |

The stand-in die serves a pitch that has no hardened blocks yet.
`standin_die.py` writes a compute die of the `lsu` and four lanes in a row,
every tile as wide as a lane (so its `lsu` is narrower than stack A's
81920 nm), blank apart from the partitions' M7 supply straps, with supply
pads over the lanes only. The target's default is 1920 nm with 76800 nm
tiles, so stacks A and B need `STANDIN_PITCH=2560 STANDIN_TILE=71680`. The
die top's own floorplan step builds its grid, and `die_ir.tcl` loads every
tile and the bank above each lane at the design figure and feeds the strap
ends. On the 1920 nm layout of stack A it gave the figures of the baseline's
real blocks to 0.01 mV, because the die-level analysis sees a partition only
through its M7 straps.

`IR_ACTIVITY`, `IR_DESIGN_W_PER_MM2`, the shares (`IR_TOTAL_MV`,
`IR_PARTITION_MV`, `IR_BOTTOM_DIE_MV`, `IR_BOND_MV`, `IR_TOP_DIE_MV`) and
`IR_BOND_OHM` can be set on the command line. `IR_CORES` (default 3) runs that
many partition sessions side by side, each on one thread.

The run folder must have the layout of the die flow: `plan/harden.txt`,
`plan/bumpmaps/DIE.bmap`, `die/DIE/2_route.odb` and each hardened master
under `blocks/STACK/MASTER/results/asap7/MASTER/hard/`.

## Results

`summary.txt` lists every figure against its share, the drop of each
partition's load points at the die level, the series sum of each path, and
the reach of every partition pin. It ends with a line of passed and failed
checks, and `make ir` fails when any check fails or could not run. A level
that did not run, a figure PSM did not report and a load PSM did not draw
(its total power differs from the loads by more than 1%) count as failures.
`summary.tsv` holds the same rows for scripts. Each session's PSM report is
in its log, and `VDD.voltage.csv` and `VSS.voltage.csv` give the voltage at
every instance pin.
