# Block flow

The block flow hardens one partition master (`lsu`, `lane`, `bank`, or a
feedthrough wrapper such as `lane_ft`) into a routed, extracted block whose
outline is its tile, with its SRAMs on fixed slots, its supply straps under
the bump supply columns and its signal pins where the planner put them. It is
the stock ORFS flow on ASAP7 with a design configuration (`config.mk`) and a
few hook scripts. Nothing in ORFS is copied or edited.

Each master runs in its own work folder, `build/flow/STACK/NAME`, with two
flow variants:

| variant | stops after | pins | used by |
|---|---|---|---|
| `floorplan` | `2_floorplan.odb` (SRAMs placed, grid built) | none | the floorplan export and the quick placement of the Tcl layer |
| `hard` | `6_final.odb`, `6_final.gds`, views | from the pin file | the die top and sign-off |

Every stage's database is kept in `results/asap7/NAME/VARIANT/`.

## Make targets

| target | variables | result |
|---|---|---|
| `block-floorplan` | `STACK`, `MASTER` | synthesis and floorplan |
| `block-floorplan-all` | `STACK` | every master of the stack side by side |
| `block-harden` | `STACK`, `MASTER`, `PINS`, optional `BUDGET`, `HARDENED`, `VERILOG` | routed block and its views |
| `block-harden-all` | `STACK`, `PINS_DIR`, optional `BUDGET_DIR`, `WRAPPER_DIR`, `HARDEN_LIST` | every hardened master side by side |
| `block-grid-pins` | `STACK` | pins on free sites and a `harden.txt`, for running the flow without a plan |
| `block-check` | `STACK`, `MASTER`, optional `HARDENED`, `VARIANT` (`floorplan` or `hard`), `PINS` | the block check on one database |
| `flow-block-a` | optional `PINS_DIR` and the rest of `block-harden-all` | every stack A master to its floorplan, then hardened when pins are given |
| `flow-block-test` | | the stack and block checks, the SDC, the feedthrough keep and port buffers, the buffers at far port pins, and the hold trim and ECO on good and bad inputs |

`FLOW_BLOCK_CORES` (default 5) is the core budget, split evenly between the
masters of a side-by-side run, and `FLOW_BLOCK_BUILD` (default `build/flow`)
the build folder. `BLOCK_TARGET` stops a hardening at an earlier ORFS stage
(`place`, `cts`, `route`), in which case no views are written. Both the
planner's flow and the baseline harden a wrapper master from the master's own
synthesized netlist followed by the wrapper's gate-level form, passed as
`floorplan_netlist`, so the lane logic is the same in both. `block-synth`
runs synthesis alone into the floorplan variant's folder for that. A wrapper
can also be hardened with `HARDENED=lane_ft VERILOG=wrappers/lane_ft.v`,
which synthesizes the wrapper and the RTL together; ABC then maps the lane
differently. A master without a wrapper reuses the netlist of its floorplan
run, so the two variants carry the same logic. `block-script SCRIPT=FILE`
runs a Tcl file on a hardened block's folder with the flow's settings.

The per-stack settings are in `tests/cases/STACK/flow.mk`: the RTL list, each
master's parameters, tile, SRAM type and slots file, clock and supply strap
columns, extra ORFS variables (`MASTER_FLOW_VARS`), and the clock period.

Synthesis maps arithmetic without the platform's FAx1 and HAxp5 adder map and
without Yosys' own ABC pass, with LVT, RVT and SLVT cells (LVT first, so flops
and clock buffers are LVT). The lane adds `ABC_AREA = 1`, ABC's delay script,
for its multiply stage. The run record "Block flow: arithmetic mapping and the
clock period" gives the figures.

## Floorplan

The die area is the tile, and the core sits 0.54 um inside it. SRAMs are
placed by `place_srams.tcl` on the slots of `tests/cases/STACK/MASTER.macros`
(x, y and orientation in microns), in instance name order. A wrapper keeps
the order, because its prefix is the same on every SRAM. The lane and bank
slots are mirror images under the bond map (u, v) to (W - u, v), so the SRAM
columns of the two dies lie over each other.

The grid (`pdn.tcl`) is the stock M1, M2, M5 and M6 grid plus M7 straps, which
are the block's supply pins. Straps are 416 nm wide and repeat every supply
period (four pitches), VDD in one column of each period and VSS two columns
later. The pitch comes from the stack's bump plan (`BLOCK_PITCH_NM`, set by
`mk/flow-block.mk`). A signal site in a supply column (VDD columns carry
signals at rows 1 and 2 of each period) takes the M7 track nearest the bump
centre. Each strap is centred 320 nm west of that track, so it keeps 96 nm to
the pin, more than the 72 nm M7 wide-wire spacing. The track lies 16 nm east
of the centre at 1920 nm (CI stack) and at 2560 nm (stacks A and B), which
puts the strap 304 nm west of the centre. At 2880 nm, which the block tests
still cover, it lies 16 nm west and the strap 336 nm west of the centre.

| item | stacks A and B, lane and lsu | stacks A and B, bank | CI lane and lsu | CI bank |
|---|---|---|---|---|
| supply period | 10240 | 10240 | 7680 | 7680 |
| VDD bump column centres | 1280 | 8960 | 960 | 6720 |
| VDD strap | 768 to 1184 | 8448 to 8864 | 448 to 864 | 6208 to 6624 |
| VSS bump column centres | 6400 | 3840 | 4800 | 2880 |
| VSS strap | 5888 to 6304 | 3328 to 3744 | 4288 to 4704 | 2368 to 2784 |
| signal pin in a supply column | 1280 to 1312 | 8960 to 8992 | 960 to 992 | 6720 to 6752 |

Every x is in nm in the master frame and repeats with the supply period.

The bank columns differ from the lane's because the memory die is flipped.
pdngen takes a strap offset to the strap's centre, measured from the core
edge. The V6 cuts between M6 and M7 are given a 0.34 um by 0.08 um cut pitch,
because the default array puts them 34 nm apart and the deck wants 45 nm.

## Pins, placement and timing

`place_pins.tcl` sources the pin file before global placement, so the stock
pin placer never runs. A pin file is a list of `place_pin` commands on M7
(`-layer M7 -location -pin_size`), written by `d2d::apply_changes` or by the
baseline script. The plan places only bond and edge pins, so the ports it
leaves alone (`clk`, `rst_n` and the `lsu` host ports) are then put on the
free sites nearest the west edge, on the M7 track nearest the bump centre,
where the die top takes package wiring out. A free site is a signal
site whose pad square touches no SRAM and no pin (`sites.tcl`).

`block.sdc` holds the master's clock (`clk_core` or `clk_mem` on port `clk`),
a 5% early and late derate (10% on the fakeram cells, whose one view is
typical), the port environment and the interface budget. The budget SDC of
the planner names the bare clock (`-clock clk_core`). It is read with the
clock words of `at_mean_arrival` in place of those, so that once the tree is
built every port delay counts from the registers' mean clock arrival. A
budget that names its clock in another form is refused. The budget also holds
the package ports, the reset and the clock pin, with the figures of the bump
plan's package block. A hold false path in a budget is refused unless its port
reaches only the clears of the reset synchronizer. A port the budget leaves
out, and every port of a run without a budget, gets half a period each way,
with a minimum of 0. The tree is built without the stock
repair, and `post_cts.tcl` sources the SDC again with
`::clock_tree_built` set before it repairs setup and hold, with up to 40%
new buffers, because the stock 20% stopped the CI `lsu` short of its hold
repair with RSZ-0060.

Hold is repaired to a margin of 20 ps and setup to 15 ps. The hold margin
is wide because hold can come out up to 12 ps worse after detailed routing
than at global route. The setup margin stops hold repair from taking the last
setup slack of a path, which without it can string enough buffers on a bond
input of the `lsu` to miss setup after routing (run records "Release 1.0 run
of stack A" and "Release 1.1 run of stack A at 2880 nm").

Repair after the tree can leave far more hold buffers than the margin needs,
and their delay then eats into the setup slack of the same paths. So
`d2d_hold_trim` runs after repair, once a placement pass has legalized the
new buffers, and before the ECO. Run before that pass, it finds no buffer to
take out. It walks every hold buffer whose setup slack is under 100 ps
(`HOLD_TRIM_SETUP_BELOW_PS`), the worst setup first, and takes out each one
whose paths keep the hold margin plus 10 ps (`HOLD_TRIM_GUARD_PS`) with it in
place. Each removal is timed at once on the merged net, and one that leaves a
load under the hold margin is undone by a buffer of the same cell at the same
place. A buffer that drives
a port is left, so that the port's net keeps its name. On a stack B `lsu` at
the tree it took out 611 of 1783 candidates and put back 226 in 11 s, and
worst setup went from -212.2 to +8.5 ps with worst hold unchanged (run record
"Hold buffers beyond the need, and a pass-through port driven from afar").

Where repair cannot reach the hold margin without breaking the setup margin,
it leaves the endpoint as it is (RSZ-0064). `hold_eco.tcl` then walks each
endpoint still under the margin and puts one BUFx2 in front of the data pin
on its shortest path that has the most setup slack, when that slack is at
least the setup margin plus 30 ps (a BUFx2 costs 26 to 28 ps at the slow
corner). Only paths through that pin are slowed. It repeats until a round adds
no buffer. An endpoint that no buffer mends then gets threshold voltage
swaps: each step tries every LVT or SLVT cell of its shortest path as RVT,
launching register included, and keeps the swap with the largest hold gain
that leaves no pin of the cell under the setup margin. A swap is a smaller
step than a buffer. On a planner `bank` of the 2880 nm layout at the tree, on
`rsp_flit[33]`, a BUFx2 gave about 11 ps of hold for 27 ps of setup, the
launching register as RVT 7.7 ps for 26.4 ps, and its LVT output buffer as
RVT 1.9 ps for 7.5 ps.
Because a swap keeps the footprint, the swaps run again on global-route
parasitics (`post_grt.tcl`), where hold has lost a few ps since the tree.
`replace_cell` drops the estimated parasitics of the nets on the cell's
inputs, the clock net of a flop among them, so the pass estimates the cell's
nets again after every trial, undo and swap. On global-route parasitics
those are placement estimates, made before and after each trial alike, and
the routes' parasitics are estimated again after each step (with the timing
that follows, 3.1 s on the global-route database of a `bank`).

The feedthrough buffers of a wrapper (`u_ft_N`) are marked dont_touch before
the floorplan step (`keep_feedthroughs.tcl`), because the stock flow removes
every buffer ahead of timing-driven global placement, which can leave a
channel bit with no cell and two ports on one net. The mark comes off after
global placement (`free_feedthroughs.tcl`), since hold repair stops with
RSZ-3009 when the only load of a net it must buffer is dont_touch. The stock
port buffering skips the ports next to a kept buffer, so the same script puts
a BUFx2 at each such pin. Without it a `u_ft_N` buffer drives the die-top hop
and the next lane's input wire itself, and breaks the slew limit in flat
timing. A `u_ft_N` buffer that then stands between two port buffers is
removed, so that a pass-through between two ports has the two port buffers
and the wire between them, which repair sizes and buffers. Three cells do not
fit the window of a short pass-through (61.1 ps against 57 ps in run record
"Release 1.2 run of stack A"). The lane then runs with
`SKIP_BUFFER_REMOVAL = 1`, so later repair takes no buffer out.

Timing-driven global placement can also put a port's only cell far from the
pin, where it drives the whole wire alone, and `repair_design` repairs no net
whose load is a port. So `free_feedthroughs.tcl` also puts a
BUFx2_ASAP7_75t_L at the centre of the pin of every signal port other than
the clock whose net has one port and one cell, when that cell is a buffer and
its origin lies more than `PORT_BUFFER_REACH_UM` (20 um, Manhattan) from the
pin centre. A flop or gate at a port is left to the stock port buffering
(run record "Hold buffers beyond the need, and a pass-through port driven
from afar").

Slew is repaired with a 30% margin (`SLEW_MARGIN`), so to 84 ps against the
120 ps limit. Repair runs on estimated parasitics after placement and after
global routing, and never after detailed routing, and a long net can come out
15% to 30% slower after routing than its estimate (run records "Block flow:
port budgets and the lsu slew failure" and "Release 1.2 run of stack A").

Routing uses M2 to M7 only. M8 and M9 belong to the die top.

The final report is written a second time by `final_report.tcl`
(`POST_FINAL_REPORT_TCL`), after the block's SPEF is read once for each
corner. The stock report reads it once without a corner, and its fast corner
then times the ports on other parasitics than sign-off's (run record "Block
flow: the final report's parasitics"). Repair itself still works on
placement and global-route estimates, so the report shows what routing took
and nothing mends it.

## Views

`write_views.tcl` writes `NAME_slow.lib` and `NAME_fast.lib` in two separate
sessions, each with one corner loaded, from the routed database and its SPEF.
With both corners loaded the fast view would get the slow clock-to-output
delay. The SDC is read with `BLOCK_VIEWS=1`, which leaves out the driving
cells, because `write_timing_model` would count a driving cell into every arc.
The abstract `NAME.lef` comes from the slow session.

## Checks

`check_block.tcl` reads one database and checks the die area against the
tile, each SRAM against its slot, each supply strap pin against its column,
each signal pin against the pin file (one M7 shape, on track, inside the pad
square of its site or within half a pad of the tile edge, 72 nm clear of the
straps), and that no wire or via reaches M8. Ports missing from the pin file
are allowed and counted.
`flow/common/check_stack.py` checks a stack folder: sizes and origins on the
supply period of its bump plan, dies tiled exactly, bank k over lane k with one master map for
every pair, and strap columns under supply sites of their own net in every
instance. `make flow-block-test` runs `check_stack.py` on stack A and the CI
stack and `check_block.tcl` on the CI lane floorplan, and both on broken
copies that each check must refuse. Stack B is not checked, because its banks
straddle two lanes. The test also reads `block.sdc` on that floorplan and
compares what OpenSTA writes back with the intended clock, derates, limits,
drivers, loads and budgets.

`check_block.tcl` fails when `BLOCK_PITCH_NM` is missing or is not a multiple
of 320 nm, and a pitch other than the one the block was built at fails its
strap columns. The rules of a pitch whose track lies west of the bump centre
(2880 nm) are tested on a blank block
(`tests/cases/block_pitch`) with a lane's straps at that pitch, where every
grid pin must lie on the track 16 nm west of its bump centre.

The feedthrough keep is run on a netlist whose buffers carry names close to
`u_ft_N` (`tests/cases/keep_feedthroughs`), where exactly the `u_ft_N`
buffers must come out dont_touch and survive `remove_buffers`. The port
buffers are tested on a small placed design with area pins
(`tests/cases/feedthrough_ports`). Exactly the ports straight on a `u_ft_N`
pin must get one BUFx2_ASAP7_75t_L each, placed within a row of the pin and
between the port and that pin, and the script must print their number. A
`u_ft_N` whose two pins both got a port buffer must be gone, with the two port
buffers on one net between them, and the script must print how many it
removed. A
port behind a repair buffer, a port net with a second load and a buffer named
close to `u_ft_N` must get none, and with `DONT_BUFFER_PORTS` set to 1 or
unset no buffer is added. For the far port cells, exactly the ports whose one
cell is a buffer beyond the reach must get one BUFx2_ASAP7_75t_L within a row
of the pin centre, between the pin and that buffer, at reaches of 20 and 28
um, and the printed number must match. A buffer 21 um away across and up (15
um straight) counts as far. The clock port, a flop, gates, an inverter, a net
with two cells and a buffer within the reach get none, and with
`PORT_BUFFER_REACH_UM` empty or unset nothing changes. The hold ECO
is run with the flow's settings on small placed designs with a buffered,
propagated clock (`tests/cases/hold_eco`). An endpoint under the hold margin
must get one buffer a round in front of a data pin while its setup slack pays
for it, an endpoint without that slack must get none and be named, and no
buffer may go into the clock network. The threshold voltage swaps are run on
a design with LVT and SLVT cells, after the buffers and alone, on placement
and on global-route parasitics. They must take the launching register and a
buffer of a short path to RVT and leave the clock buffer and the cells off
the path alone. A swap that would take its cell under the setup margin, or
that lowers the hold slack, must not be kept, and of two candidates the one
with the larger gain must go first. Every slack the pass leaves must match
a fresh parasitics estimate.

The hold trim is run with the flow's settings on the same kind of design,
with hold buffers of its own (`trim.v`). It must take out chain buffers while
their hold stays over the margin plus the guard, take the worse setup first,
keep a buffer under the margin plus the guard, a buffer that drives a port
and the inverters, and put back, as `hold_trim_back_N` of the same cell at
the same place, a buffer whose load went under the margin without it. Its
printed and returned counts must match the cells taken out and put back.
With a setup bound of 55 ps the chain is no candidate, and a design whose
buffers do not begin with `hold` is left as it was. On every run, no
endpoint may fall under the hold margin, each endpoint must keep its
launching cell and every cell but hold buffers, and every slack must match a
fresh parasitics estimate.
