# Behaviour tests of d2dplan

These tests run the `d2dplan` binary on the small stacks of `tests/cases/plan` and judge what it writes against "Data formats" and the specification. They share no code with the planner. Frame changes are typed in from the convention tables of "Data formats" (section "Units and frames"), and every mating point is recomputed from the written bump maps and the assembly's `orient` and `loc`.

`budgetmodel.py` recomputes every transfer's split from the bump plan's timing figures, the register locations of the export and the pin rectangles of the change list, in exact fractions. It follows each bond signal through the written die-top netlist and the wrappers' pass-through buffers, which `netlist.py` reads bit by bit. `clockmodel.py` recomputes each transfer's skew allowance from a clock arrival file, in decimal so that a whole-ps difference stays whole. The budget and channel port tests end with a set of spoiled outputs: each one edits a copy of a planner output (an SDC value, an input minimum without the hold margin, a hold share, a die's hold share split between its stages by data path, a die-top connection, a wrapper port) and requires the check to report it.

`make plan-test` builds the planner (`make d2dplan`) and runs the suite with pytest in `$(BUILD)/plantests`. Another binary can be given with `D2DPLAN=PATH`. A missing binary fails every test.

## What is checked

| file | behaviour |
|---|---|
| `test_refusals.py` | every refusal exits 2 with one `d2dplan: error:` line worded as in the specification's refusal table, leaves no output or scratch folder, and leaves every input byte-identical. Of the budget refusals, `row_350ps` is refused because no route of the LSU link to bank 2 fits 350 ps, `row_380ps` because an LSU bit needs 120 ps of hold (100 ps skew and 20 ps margin) that the bounds of its stages cannot take, with its launch and capture register ports named, and `lane_corners` at the period its route check asks for because a read port's setup share is below `register_delay`. A `timing.hold_corner_ratio` of 0, 0.0, -0.43, 1.01, `"0.43"` or `true` is refused with the wrong-value message that names `timing.hold_corner_ratio` |
| `test_stack_b_refusals.py` | on stack B's own geometry, made from `tests/cases/stack_b`, an MY lane is refused for its supply sites with residue (3, 0), the memory die moved north by one supply period for its pair maps with residue (0, 20480) nm, by one pitch for the supply sites of an MX bank with residue (0, 3), and 1000 nm east for its lattice with residue (1560, 0) nm, each as `test_refusals.py` requires. The unchanged stack plans, every bump mates, and each lane link bonds over its own lane and each LSU link over the lane before (bank 0's over the `lsu`) |
| `test_packed.py` | on the packed-bus stacks of `packedgen.py`, the `lsu`'s `cmd_flit` and `rsp_flit` take a side per bank's bit range: bank 0's range gets bond pins inside the `lsu` under its own bumps, and every other range gets edge pins on the east side that face lane 0's, on a route through lane 0. In `packed_wide` the east side's edge positions, counted by the rules of "Pins" from the written supply bumps, hold three ranges and not four, and the stack still plans without an edge refusal. Every bump mates and the budgets match the recomputed split |
| `test_mating.py` | every bump of one die meets a bump of the other at the same assembly point with the same net and cell, on the lattice, on the right kind of site, and inside the instances where its route crosses the bond |
| `test_edges.py` | no route crosses an edge where a master faces itself, and a channel fed through three R0/MX lanes has facing pins on every shared edge |
| `test_pins.py` | every bond pin is on the pin layer's tracks and inside its bump's pad in every instance of its master |
| `test_budgets.py` | setup shares, bond delay and skew add up to the period, hold shares add up to skew plus hold margin, a far link gets the larger compute share, and a budget SDC exists for every master with a bond port |
| `test_outputs.py` | the output folder is complete, input hashes are recorded, the change list agrees with the bump maps and the decision file, routes are legal, the report prints frame and tolerance, and every fed-through or poor signal has a reason |
| `test_budget_split.py` | every die share in the decision file and every line of each budget SDC equal the figures recomputed from the stage estimates, with the bond pass-through counted, the hold need split between the dies by data-path estimate and each die's share split between its stages by their bounds. A bond input's `set_input_delay -min` is the hold margin less its hold share, while an output's `set_output_delay -min` is its hold share negated and a pass-through's `set_min_delay` is its hold share. Hold shares add up to skew plus margin, a far link leaves the capture die the smaller hold share, every written window is at least `register_delay` wide at a register port and `feedthrough_delay` wide on a pass-through, and every transfer's stage estimates fit the time left after bond and skew. On `hold_window` bank 0's `rsp_flit` keeps exactly its bound while the `lsu` takes the rest of the hold need. On `row_480ps` bank 0's `resp[1]` hands hold to the compute die, where the `lsu`'s input, with the wider window, takes most of it and lane 0's pass-through, with the longer data path, takes its share rounded down. On `chain_380ps` nothing is handed to bank 3, and the `lsu`'s `cmd3` ports take the largest part of the compute die's share with the lanes taking the rest, every stage within its bound as the written SDC gives it, where a split by data path would have put the `lsu` over its bound. Every pass-through has a `set_min_delay` of at least 0. Every bond port reaches the pins the export joins it to through exactly the copies its route passes, no wrapper has a port beyond the master's and its pass-throughs (so no `d2d_tie_lo`) or a cell beyond its buffers (so no tie cell), every channel port a copy does not use is unconnected in that copy, and no die-top netlist holds a constant |
| `test_corner_ratio.py` | on `row_700ps_ratio` (ratio 0.43), every register port's hold share and every pass-through's `set_min_delay` in the written SDC is at most floor(0.43 x (setup share less the stage's fixed delay)), and both kinds of stage reach that bound, while at ratio 1 no bound binds. The model agrees with every written die share and SDC line. Every transfer that the scaled bounds move keeps exactly the giving die's room there and puts the rest of the hold need on the other die, where the unscaled run kept the larger share by data path, and each lane read bit leaves its bank exactly floor(0.43 x (setup share less `register_delay`)). The figures written with the key left out or set to 1 are identical, and, read against the ratio case's inputs, they fail every one of these checks. On `row_800ps_ratio` (ratio 0.58) the written figures follow a bound of exactly 29 ps on the `lane_ft` pass-throughs from `ft_bank_cmd_w0[0]` and `[1]`, and fail the model when it takes the 28 ps of a binary floating-point product |
| `test_clock_skew.py` | with `--clocks`, every budget's `skew_ps` is the worst difference of the two instances' arrivals over the four corner pairs, with the top die's entry taken at the bottom die's corner, rounded up, and that skew sets both the setup split and the hold need. A master's budget lines take the worst of its copies, `inputs.clocks` is the file's SHA-256, the file wins over `timing.die_skew_ps`, and without it every transfer takes `timing.die_skew_ps`. A plan with neither is refused, and so is a clock file with a wrong format, a missing die, instance or corner, an instance on neither die or on both, a negative or non-finite time, or an unknown key. The file's `uncertainty_ps` is added to every transfer's worst difference before it is rounded up, a whole value (0 or 12) moves every skew by exactly that much, a decimal sum of exactly 1 ps stays 1 ps, and a negative, non-finite or quoted uncertainty is refused |
| `test_package.py` | on a stack with host ports and resets, every master port on a package port has the bump plan's package delays in its master's budget SDC, every reset port its input delays, its `set_max_delay -ignore_clock_latency` bound and its hold false path, the bank's reset through the unregistered bond included, every budget SDC the clock transition and source latency lines, and no other port a false path or the clock port a delay. Five spoiled copies (a changed figure, an output written as an input, a dropped hold cut, a hold cut on a data port, a dropped latency line) must each be reported |
| `test_replay.py` | a replay after adding check bits keeps every earlier site, pin and route, and each `replay` reason names the previous decision file and the saving of the best free site. A kept decision that would have to move is refused unless `--full-replan` is given, and the refusal gives the cause for a site that became a supply site and for a point off the lattice. Repeated runs give identical files |
| `test_version.py` | `d2dplan --version` prints the release number 1.2 |

## Readings of the documents

Where the documents leave a choice open, the tests take the reading below.

Edge pins of two abutted instances face each other when they have the same layer and the same die-frame span along the edge and lie within one pitch of it, so that a pin set back for an M8 bridge still counts. Unused channels of a shared plan leave extra pins on one side, so only the side with fewer pins must be matched in full.

A bond pin belongs to a bump when its instance port is on that bump's net. Such a port must meet the bond in that instance, because a shared plan cannot be a bond pin in one copy and an edge pin in another. A feedthrough bond pin must lie under a lattice pad in every instance and under a signal bump in at least one.

The hold shares must add up to exactly the skew allowance plus the hold margin, and the setup shares with bond delay and skew to exactly one period, as the specification's budget rules state.

Once the setup shares of every transfer are split, the model gives every stage a hold bound: the smallest setup share of its port, or of its pass-through path, over the copies of its hardened master, less `register_delay` at a register port and `feedthrough_delay` on a pass-through, times the bump plan's `timing.hold_corner_ratio` (1 when the key is left out) and rounded down to a whole ps. The model reads the ratio as the decimal the file gives and multiplies in exact fractions, so with a ratio of 0.58 a pass-through whose smallest setup share is 75 ps is bounded at exactly 29 ps. The sum of the bounds of a die's stages on the path is that die's room. The model splits the hold need between the dies by data path, hands whatever a die's share has beyond its room to the other die, and then splits each die's share between its stages in proportion to their bounds, each part but the last in path order rounded down and the last taking what is left. A stage that this split puts over its bound takes the bound, and the rest is split again the same way over the die's other stages. Since a die's share is at most its room, only the last stage can go over its bound, through rounding, so the question of settling several such stages together or one by one does not arise. A finished plan in which some stage has a negative bound, or some transfer needs more hold than the room of both dies, is reported as a fault, because the planner must refuse such a plan.

A link is the bits of one die-top bus, and a master bus such as the `lsu`'s `cmd_flit` can carry several links on separate bit ranges. The documents tie no master bus to one side or one kind of pin, so the tests take each range's pins from its own link's route, as they do for a bus that carries one link.

A refused replay must name, as its first signal, one whose kept site has become a supply site, and must count at least one kept decision.

A transfer's route length on one die is the sum of the Manhattan lengths inside its partitions, from the register location or entry pin to the exit pin or bond pin. The hop between two facing edge pins (a few hundred nanometres) is die-top wire and no partition's part, so it is left out, and each die's estimate is the sum of its partitions' parts. Counting it would move some die shares by 1 ps.

Partitions are taken in signal order: on the launch die from the register's partition to the bond partition, on the capture die from the bond partition to the register's partition. Setup and hold shares of every partition but the last are rounded down, and the last takes what is left. The capture register's partition leaves `register_delay` out of its data-path part. A master's budget line for a port, or for a pair of pass-through ports, takes the smallest setup share and the largest hold share over every copy and transfer that uses it, and every budget line must belong to some transfer. A master's input minimum is therefore the hold margin less the largest hold share of its copies.

The planner writes the lines of the ports outside the plan after the bond and pass-through lines, under a `# package ports`, `# reset PORT` or `# clock at the partition pin` header. The budget split tests read every line from the first such header on as an outside port's line, which must still have one of the five outside forms, and `test_package.py` checks their figures.

A channel port is used in a copy when some bond port of the die reaches it through die-top nets and the pass-through buffers of the wrappers. Every other channel port must be unconnected, which the tests accept in three forms: the port is missing from the instance's port list, its connection is empty, or its bit is on a net that reaches no other pin and no die port. A used port on such a net counts as unconnected too, and a pass-through whose input is connected in some copy must have its `set_max_delay` and `set_min_delay` lines. A bond port must reach exactly the instance pins that the export joins it to, and cross a pass-through in exactly the copies whose route role is `feedthrough` or `bond` on that die.

A supply phase residue is the difference of the lattice indices that one master site takes in the instance and in the first instance of its master, reduced by the period, taken at the first site whose class differs, counting from the master origin. For a mirrored copy the difference changes from site to site, so the site has to be fixed. An off-lattice residue is given in the instance's own die frame, as the offset of its origin from the nearest lattice cell corner below and west of it in that frame. On a top die placed MZ_MY this is the pitch less the offset seen in the assembly frame, so a memory die moved 1000 nm east gives 1880 nm.

The specification words no refusal for a plan with neither `--clocks` nor `timing.die_skew_ps`, nor for a clock file that leaves out an instance or names one on neither die or on both. Those tests require exit 2 and one error line, which for a clock file must start with the file's path and name the instance. Wrong format, missing die or corner, negative time and unknown key follow the generic rows of the refusal table. JSON has no form for an infinite or undefined number, so a non-finite time can only reach the planner as an overflowing literal (`1e999`) or a bare `NaN`, and either refusal, unparsed file or bad value, is accepted.

Two tests are marked as expected failures, because the planner disagrees with our reading of the documents. An instance named twice in one die's object is planned with one of its entries (the JSON reader keeps the last), although every instance must be named once. And "Budgets" makes a route a candidate only when the stage estimates of each transfer fit the time left, but `selfface_detour` at 257 ps with no skew plans with `d2d_lsu2_resp[1]` at 252.6 ps of estimates against 247 ps. The planner's report gives that link's route 255 ps, so its route check judges the link as a whole, before its bits have sites and pins. The marks are strict, so a fix in the planner shows up as a failure until the mark is removed. An instance given under the other die's key, a whole-ps difference summed in binary floating point and a bound of 0.58 x 50 ps taken as 28 ps in binary floating point (on `row_800ps_ratio`, where it is exactly 29 ps) were three more such cases. The planner now refuses the first, rounds the second to the whole ps and keeps the third at 29 ps.
