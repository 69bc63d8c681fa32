# d2dplan

`d2dplan` is the planner engine. It reads the bump plan and the floorplan export of each die, and for every bond signal it picks one bump site on the lattice, places the partition pin under that bump on both dies, chooses the partitions the link crosses, and splits the transfer's period between the dies. The file layouts are those of "Data formats", and the rules, refusal messages and derived figures are those of the specification. This note explains how the engine is built, for whoever has to change it.

```
d2dplan plan --bumpplan FILE --out DIR [--previous DECISIONS] [--full-replan]
```

`make d2dplan` builds it into `build/d2dplan/d2dplan` (Release, `-O2`), and `make d2dplan-test` runs its ctest suites. It needs cmake, g++ 12, `nlohmann-json3-dev` and `libssl-dev` (libcrypto gives the SHA-256 of each input). One test also needs `yosys` on PATH.

## Stages

A run is a straight sequence of stages on one `Planner` object. Any refusal throws, `main` prints the single error line, and nothing has been written yet, because the outputs go to a scratch folder beside `DIR` that is renamed into place only after the last stage.

| stage | file | what it does |
|---|---|---|
| `load` | `frames.cpp`, `input.cpp` | reads the three JSON files with strict key checks |
| `buildFrames` | `frames.cpp` | die and instance transforms, lattice, supply and track checks, sites of each master |
| `buildRegions` | `frames.cpp` | bond pairs grouped by master pair and master-to-master map |
| `collectSignals` | `frames.cpp` | bond ports of both dies, grouped into links by die-top bus |
| `buildAbutments` | `frames.cpp` | shared edges between partitions of one die |
| `buildEdgeSlots` | `pins.cpp` | the die top's M8 supply stripes and the edge pin positions left on each master side |
| `routeLinks` | `routing.cpp` | candidate routes and the exact search over them |
| `buildUnits` | `assign.cpp` | master ports that must share one site, and their site groups |
| `assignSites` | `assign.cpp`, `matching.cpp` | unregistered class, kept sites, min-cost matching, reasons |
| `placePins` | `pins.cpp` | bond pins under the bumps, edge pins facing across shared edges |
| `computeBudgets` | `budget.cpp` | period and hold split per transfer and per partition |
| `writeOutputs` | `writers.cpp` | every file of the output folder |

## Frames

All lengths are integer nanometres. Every frame change is an `Xform`, a sign per axis plus a translation, because instances are only mirrored and the die flip is itself a mirror. An instance's master-to-assembly map is its master-to-die map followed by the die's placement, so a point never passes through floating point. For example, an MX bank of height H at die origin (ox, 0), on an MZ_MY memory die of width Wd placed at (lx, 0), maps its master point (u, v) to (lx + Wd - ox - u, H - v).

Each master's sites are the lattice points whose pad square lies inside the footprint, in the master frame of its first instance in name order. The frame checks make sure that the other instances see the same points, the same supply classes and the same pin tracks, so every later decision can be made once per master.

## Regions, units and site groups

A bond pair is a compute and a memory instance that overlap, and its map takes the compute master frame to the memory master frame. Pairs with the same two masters and the same map form a region. A bit's pin is placed once per master, so every master port that a bit bonds through is tied to its partner port by the pair's map. A unit is one connected set of such ties. Its first port in master order is the root, and every other port sits at a fixed transform of the root site.

In stack A each unit is simply one lane port and one bank port. The offset stack B shows why the general form is needed: bank 0 lies partly over the `lsu`, so `bank.cmd[0]` is tied to `lsu.cmd0[0]` through one pair and to the lane's feedthrough bond port through the others. A unit whose ties close a loop with two different transforms cannot have one plan, and is refused with the residue between the maps.

Units with the same masters and transforms share a site group, whose candidate sites are the root sites that are valid, non-supply sites in every master of the group. The groups are matched one after another, the most crowded first, and a master site taken by one group is gone for all.

## Routes and channels

The partitions of both dies form one graph. A route is a path on the source die from the source to a bond instance, one bond pair, and a path on the sink die to the sink. Candidates skip self-facing edges and U-turns, must fit the transfer period on their estimated delay, and must bond in a region with clear sites. The eight cheapest of each link go into a depth-first search with a lower bound, where backtracking is the rip-up. A partial choice is rejected when a master port would need two sides or directions, when two links need one port in one copy, or when an edge or a region runs out of capacity.

A feedthrough port is named after the link class (the far end's master and bus), the master side and a channel index, which is the link's distance in hops to the bond instance. For the LSU link to bank 3 in stack A the lane ports are

| copy | enters | leaves |
|---|---|---|
| `u_lane0` | `ft_bank_cmd_w3` | `ft_bank_cmd_e2` |
| `u_lane1` | `ft_bank_cmd_w2` | `ft_bank_cmd_e1` |
| `u_lane2` | `ft_bank_cmd_w1` | `ft_bank_cmd_e0` |
| `u_lane3` | `ft_bank_cmd_w0` | `ft_bank_cmd_b` (bond pin) |

so one `lane_ft` wrapper serves every copy. A link that also crosses partitions on the other die gets `_x` and that die's hop count in its class, because two links of one class may bond in the same copy and then need separate ports. Channel ports that carry nothing in some copy are left unconnected there, inputs and outputs alike, because the die top has no cells to drive a constant and the router refuses a constant net.

## Sites, pins and budgets

A site's cost for one instance pair is its Manhattan distance to the bit's register on both dies, or to the entry edge for a feedthrough bond port. A unit sums this over its pairs and adds an eighth of the distance to its link's centroid, which keeps a bus together. A poor site (over an SRAM) carries a penalty larger than any clear site, so it is used only when a group has no clear site left. Unregistered signals go first, on the clear site nearest the centre of the bond overlap, and reserve that master site in every master beneath it.

Bond pins sit on the pin-layer track nearest the bump centre. Edge pins use the two tracks nearest the edge that keep half a pitch inside it. Along the edge they sit on a lattice of half steps (a step is six track pitches, 384 nm on M7) counted from the middle of the side, the outer track taking the even positions and the inner track the odd ones. Pins on one track are then a step apart, so their ends stay 192 nm apart, and no two pins of a side share a height. Counting from the middle keeps the lattice and its parity under MX, because a position y maps to H - y.

The die top bridges facing pins with M8 wires and draws its own M8 supply stripes, so `buildEdgeSlots` finds those stripes the way the die-top flow does, from the supply bumps written into each die's bump map, and drops every position whose pin (plus 40 nm M8 spacing and half a 40 nm bridge) would reach into a 320 nm stripe in a copy that has a neighbour on that side. The count left on each master side is the edge capacity the route search works with. A 71680 nm stack A side has 371 positions, and the stripes every 5120 nm leave 332.

Pins joined by a facing pair anywhere in the stack form a component, and a component is placed as a whole: the first pin tries positions nearest the height of its bump, every other position follows from the die transforms, and the try fails if any pin lands off the lattice, too near another pin of its side, or in a stripe's band in a copy where it is bridged. With R0 and MX neighbours this gives a pin at height y on one side of the edge and H - y on the master's other side, as the specification requires. A final check refuses any two overlapping pins of one master.

`scripts/edge_pins.py OUT --bumpplan FILE` reads a planner output folder and, without any engine code, reports for each master side the edge pin count, the closest pair along the edge and the closest approach of a bridged pin to a stripe band derived from the written bump maps. It exits 1 when a pair is closer than half a step or a pin comes nearer than 60 nm to a band, and 2 when it cannot read its inputs.

The budget split follows the specification's "Budgets" section. The estimates use the placed pins, so the route length runs from the register through every edge pin to the bond pin.

## Replay

With `--previous`, a link keeps its route when its name, source and sink are unchanged and the old route is still a candidate. Its units keep their sites, which are taken before any matching, and its edge pins try their old rectangles first. An old rectangle that breaks an edge pin rule is passed over like any other position, and the report lists each edge pin that moved. Every kept decision that can no longer stand is collected, and the run is refused naming the count and the first one unless `--full-replan` is given. The report lists every signal added, removed or moved.

## Tests

| suite | what it covers |
|---|---|
| `unit_tests` | transform tables of every orientation, side mapping, matching against brute force |
| `engine_tests` | lattice phase, supply invariance, channel shift, facing edge pins in a row and in a column of copies, edge pin heights and stripe clearance, edge capacity at stack A size, self-facing rows, memory die offsets, budget sums, pins on track, a stack A sized run |
| `e2e_tests` | the binary on the tiny stack in `test/data` and on generated lane rows: mating of the written bump maps, refusals that leave the output and inputs untouched (an overfull edge among them), replay (a kept edge pin in a stripe band among it), identical reruns, and yosys elaboration of the written netlists |

The behaviour tests in `tests/plan` are written separately from the specification and also run against this binary.

## Limits

* The chiplet definitions name a technology LEF and the bump cell LEFs only when the bump plan gives `assembly_lef`. Without it, OpenROAD's `read_3dbx` refuses the written assembly ("Cannot create DIE chip without technology").
* Unregistered signals get no partition pin. The die top has to route them from the bump to every partition that uses them.
* The route search stops after 400,000 nodes and keeps the best plan found. The report says when this happened.
* A site's cost counts a feedthrough bond port from its entry edge, not from the entry pin, because edge pins are placed after the matching.
* The stripe width (320 nm) and the M8 bridge width and spacing (40 nm each) are typed into `pins.cpp`. They follow the die-top flow and the ASAP7 technology LEF, and no input carries them.
* Facing sides share the edge lattice only when their middles lie at the same height in the die, as in every stack here. Otherwise a component finds no position and the plan is refused.
* The wrapper puts one `BUFx2_ASAP7_75t_R` on every pass-through bit, including the hop from the entry edge to the bond pin. It has not yet been through the block flow.
