Design review
=============

This table records the faults found in the plan of the planner and its test
stack, each shown against the customer's request by working a concrete case
through the plan or recomputing its budgets, and the fix that followed. Rows
1 to 8 come from the first review of the architecture and rows 9 to 13 from
the second, and each of those faults was fixed in the plan before design
work. The fixes are written into the specification. Rows 1 to 12 use the
tile sizes of their time, and rows 13 to 18 the current ones (2560 nm pitch,
71680 nm tiles, stack B's memory die offset by d = 20480 nm).

Rows 14 to 18 come from a third review, of the stack B plan alone (floorplan,
strips, offset, site budget, far-link budgets and the replay of the drop),
with the stack B case as committed in 4d8d0af. Rows 14 and 15 describe what
the planner already did in its units and tie outputs but the specification
did not state, and rows 16 to 18 are faults of the documents. On that case,
at its 2880 nm pitch, the review also reproduced the strip counts (286 clear
sites for 216 needed in the lane link strip, 168 for 92 in each LSU link
strip), the far link to bank 4 (372 um, 592 ps, setup split 925 / 219 ps,
hold 109 / 7 ps), the supply phase of every bank under the offset and stack
A's skew allowances, and found no fault in them. The specification's
"Stack B offset" section gives the current strip counts (276 clear sites for
218 needed in the lane link strip).

Rows 19 to 21 come from a review of the hold bound at register ports in
"Budgets", which holds a copy's hold share one ``register_delay`` below the
smallest setup share of that port over its master's copies. The planner of
0916587 was run on the stack A and stack B floorplan exports and clock
estimates that the stack flow made at that commit, and on small stacks of the
planner test generator at shorter periods or larger skews. On stack A the
bound changes none of the 2664 stage shares of 952 transfers. On stack B it
changes 86 stage shares of 43 transfers, all at the bank's LSU link outputs.
Bank 0's ``rsp_flit[11]`` drops from 118 to 57 ps against the 157 ps setup
share of bank 4's copy, and the ``lsu`` input, whose setup share is 554 ps,
takes 62 ps. Every transfer of both stacks still has
``hL + hC = s + hold_margin``, and the narrowest window written on stack B is
100 ps at a bank output and 85 ps on a lane pass-through. The three faults need a shorter period or a larger skew
than either stack has. The CI stack was not planned, and no bank block was
hardened with 57 ps of hold inside 157 ps of setup. Stack B's planner blocks,
planned with the bound and the corner ratio of "Budgets", pass their 19
sign-off checks on the current design (run record "Stacks A and B on the
mended RTL at 2560 nm").

Row 22 comes from block sign-off of the third stack B run (ab47e0a) and
changed the hold split of "Budgets". Rows 23 to 26 come from a
review of that change, which modelled the split from the specification
alone, reproduced every hold window that the planner wrote on the stack A and
stack B exports of the fd36ac7 runs (1202 and 1278 windows) and on eleven
generator cases, and worked the far LSU link of stack B, a bank response
through one pass-through, a single-stage bond and a master whose copies see
very different setup shares. It found no fault in the sums, the bounds, the
clamping or the refusals.

The fixes of rows 19 to 21 bound the hold share of every stage, pass-throughs
included, and refuse a plan that does not fit. We reran the fixed planner
with the stack flow's arguments on the exports and clock files of the
0916587 runs of stack A, of stack A after the drop (replayed from the stack A
decisions) and of stack B. All three wrote ``decisions.json`` and every
``sdc/*.budget.sdc`` byte for byte as those runs did. Only the route delay
estimates in ``report.txt`` moved, by one ``feedthrough_delay`` on each route
that bonds in a partition it passes through.

Rows 27 and 28 are faults in how the results of release 2.0 were read.

The last column gives the tests and runs that cover each fault, with a status:

============================== ==================================================
status                         meaning
============================== ==================================================
passing                        passed in the CI run named below
passing in the recorded run    passed in the run record or document named, not
                               rerun for this table
============================== ==================================================

The tests marked passing were run by ``tests/run_all.sh`` in the CI run of
commit 0af354f, which passed all 15 targets: ``make d2dplan-test`` (47 of
47), ``make plan-test`` (281 passed, two listed expected failures), ``make
d2dcheck-test``, ``make tcl-test``, ``make spec-check`` (314 passed), ``make
die-test`` (22 passed), ``make clock-test``, ``make drop-test``, ``make
flow-block-test`` (131 passed), ``make ir-test``, ``make power-test``,
``make equiv-test``, ``make rtl-test``, ``make mutants`` and ``make
ci-stack``, every one with no failure.

The tests of rows 19 to 21 were run with ``make d2dplan-test`` (47 tests)
and ``make plan-test`` (264 passed, two listed expected failures) on the
tree of commit 59e601c, and again in the CI run of 0af354f. Each new test was also run
against the planner of 19d70a9, before the fix, and failed as its row says.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by (status)
   * - 1
     - Lanes alternating R0 and MY in an east-west row meet master-east to
       master-east. Lane 0's pin at (W, y) faces the same master port in
       lane 1, so a pass-through for the LSU link to bank 2 would have to be an
       output in lane 0 and an input in lane 1. Banks 1 to 3 had no legal
       route, in the baseline too.
     - high
     - Lanes and banks alternate R0 and MX. Each shared edge pairs master-east
       with master-west, and a channel entering at y leaves at H - y. An edge
       where a master faces itself gets no capacity for a directional signal.
     - Engine tests ``self_facing_edge_has_no_capacity_and_route_goes_round``
       and ``self_facing_rows_on_both_dies_are_refused``
       (``src/d2dplan/test``), ``tests/plan/test_edges.py``
       (``test_self_facing_edges_carry_nothing``) and the refusal cases
       ``selfface_blocked`` and ``selfface_tracks``
       (``tests/plan/test_refusals.py``): passing. ``make ci-stack`` routed
       both LSU links over R0 and MX lanes to routed blocks: passing in the
       recorded run ("Stack flow: first runs of the planner chain on stack
       CI"). ``make planner-a`` on stack A routed the four LSU links through
       R0 and MX lanes: passing in the recorded run ("Stack A planner: full
       run against the baseline").
   * - 2
     - Arrangement B offsets the memory die by d. Under MY mirroring a lane
       point u maps to bank u - d in R0 pairs and u + d in mirrored pairs
       (W = 58, d = 20, u = 30 gives 10 in one pair and 50 in the next), so no
       shared plan mates.
     - high
     - The offset is along the row, which MX leaves alone. The planner compares
       the maps of every instance pair and names pairs that differ. The
       specification bounds the offset from the site budget.
     - Engine tests ``offset_along_the_row_shares_one_map_per_link`` and
       ``offset_across_the_row_is_refused_with_the_residue``, refusal case
       ``pair_maps_differ`` (``tests/plan/test_refusals.py``): passing.
       Full-size run B (``tests/cases/stack_b``) plans and mates every bump
       with the memory die offset along the row: passing in the recorded
       runs "Second run of stack B: the hold window across corners"
       (0916587) and "Stacks A and B on the mended RTL at 2560 nm"
       (c2d34bb), 2172 of 2172 bumps matched.
   * - 3
     - A 2 um lattice is off the M7 grid (2000 = 31 x 64 + 16, so three columns
       in four miss a track). Tile widths that are not pitch multiples put the
       lattice at a different master-frame phase in each lane, so the
       intersection over instances is empty and every link is refused for the
       wrong reason. A two-column supply pattern shifts between tiles 114 um
       apart and cuts signal sites from 588 to 392.
     - high
     - The pitch is a multiple of 320 nm (2560 nm in stacks A and B,
       1920 nm in CI). Tile sides are multiples of the pitch and of the supply period,
       origins lie on the lattice, and the supply pattern maps onto itself
       under MX. The planner checks lattice,
       supply and track phase per instance and names the instance and
       residue.
     - Engine tests ``lattice_*``, ``supply_pattern_*`` and
       ``bond_pins_sit_on_track_inside_their_pads``,
       ``tests/plan/test_pins.py`` and the refusal cases
       ``origin_off_lattice``, ``width_off_pitch``, ``supply_not_mirrored``
       and ``selfface_tracks``: passing. Stack placements on the supply period grid,
       ``make spec-check``: passing. ``make ci-stack`` mated 278 of 278 bumps,
       and every registered signal's pin lay under its bump on the routed
       blocks: passing in the recorded run. Bump over pin on the routed
       blocks and die tops of the current design: passing in the recorded
       runs, stack B 4269 of 4269 before and after routing ("Stacks A and B
       on the mended RTL at 2560 nm", c2d34bb), stack A after the drop 3811
       of 3811 and stack B after the drop 4473 of 4473 ("Stack B's baseline
       dies and both stacks after the drop at 2560 nm", f117687).
   * - 4
     - The site budget removed only the lane's SRAMs. A bank's four
       fakeram7_256x32 block about 263 signal sites of a 58 um tile. With the
       SRAM columns not stacked, about 190 sites remain for 220 to 350
       signals, so the later check bits do not fit and both replay and full
       replan refuse.
     - high
     - Usable sites are the intersection over both dies and every instance
       pair. SRAM columns are stacked. Over-SRAM sites are poor, not capacity.
       The pitch is the largest multiple of 320 nm at which the busiest region
       holds its links with check bits and 20% spare.
     - Pitch and tile derivation, ``make spec-check``: passing. Replay after
       the drop, ``tests/plan/test_replay.py``
       (``test_check_bits_keep_earlier_decisions``) and e2e test
       ``replay_keeps_decisions_and_adds_new_bits``: passing. Run B after the
       drop replays the c2d34bb run with 4273 signals kept, 0 moved and 204
       added: passing in the recorded run "Stack B's baseline dies and both stacks
       after the drop at 2560 nm" (f117687).
   * - 5
     - A transfer split in thirds gives each die about 333 ps of 1 ns. The LSU
       link to bank 3 runs about 220 um through four abutments, about 600 ps
       at the slow corner with port buffers and still 343 ps with ideal
       repeaters and the 5% derate.
     - high
     - The period is split per path in proportion to the estimated stage
       delays, after the bond and the skew allowance. A path that cannot fit
       is not a candidate. Pass-through ports get no port buffers.
     - Engine test ``budgets_add_up_to_one_period`` and
       ``tests/plan/test_budgets.py`` (``test_budgets_fit_one_period``,
       ``test_far_link_takes_more_on_compute``): passing. Flat STA of the
       current design, every bond port on both dies at both corners: passing
       in the recorded runs, 0 of 952 failing on stack A (28e952a) and 0 of
       1190 on stack B (c2d34bb) ("Stacks A and B on the mended RTL at
       2560 nm"), and 0 of 1020 and 0 of 1275 after the drop (f117687).
       The block flow does give pass-through ports port
       buffers, because without them the wrapper's buffer drove the die-top
       hop and the next lane's wire, and flat timing counted 34 such pins
       over the slew limit (d35569b). A short ``lane_ft`` pass-through with
       both port buffers and the wrapper's buffer then missed its 57 ps
       window by 4.1 ps at block sign-off (6b0208c); the wrapper's buffer is
       now removed where both ports have one, and the path took 42.4 ps of
       its 57 (f0b8701).
   * - 6
     - The stock pin placer puts pins on the block edge on M4 and M5, under the
       hardened abstract's M1 to M7 blockage, so the baseline die top cannot
       reach its pins from M8 and its feedthrough hops do not line up.
       Neither baseline comparison could be measured.
     - high
     - The baseline runs ``place_pins`` with an M7 pin pattern over each block
       alone and joins bumps to pins and feedthrough hops on M8 and M9.
     - ``flow/baseline/test/run_tests.py`` (``make die-test``, on a
       two-lane case): passing. The stand-in die tops routed
       with no DRC violation and no unrouted net: passing in the recorded run
       ("Die top: stand-in bring-up on the CI geometry"). Full-size baseline
       run A routed both die tops with no open net and no DRC violation:
       passing in the recorded run ("Baseline on stack A"). Seeds 2 and 3
       gave the same die-top routing figures, flat STA to 0.1 ps and length to
       1 nm: passing in the recorded run.
   * - 7
     - A refused input still changed the design. The quick placement had moved
       cells before the engine refused an MZ top die, and a change list
       applied master by master after a stale export left some masters with
       new pins and others without.
     - medium
     - The quick placement runs on a copy in its own process. The change list
       carries the export's hash, and ``d2d::apply_changes`` refuses a
       mismatch, checks every change before writing and writes new databases
       only.
     - ``tests/plan/test_refusals.py`` (inputs byte-identical, no output
       folder after every refusal), e2e tests ``refuses_mz_top_die`` and
       ``refuses_r0_top_die``, ``tests/tcl/apply_tests.tcl``
       (``apply_refuses_stale_export``, ``apply_late_failure_writes_nothing``)
       and ``tests/tcl/floorplan_tests.tcl``
       (``quick_place_leaves_inputs``): passing.
   * - 8
     - The stock block grid brings supply pins out on M5 or M6, under the
       abstract's blockage, so the die top grid cannot reach any partition.
       The tech LEF gives M8 and M9 no resistance, which stops the drop
       analysis (PSM-0021).
     - medium
     - Each partition grid carries M7 straps with supply pins under the
       supply columns. M8 and M9 take resistance from the extraction rules.
     - ``flow/block/test/run_tests.py`` (``make flow-block-test``,
       ``check_block`` on the CI lane floorplan): passing. The
       block check of the stack A floorplans with M7 straps: passing in the
       recorded run ("Stack A: synthesis and floorplan of every master").
       The stand-in die tops joined every supply pad to the partition straps:
       passing in the recorded run. ``make ir-a`` on the stack A baseline
       ("Static IR drop on stack A"): supply reach of all nine partition
       copies passing, PSM runs with M8 and M9 resistance passing. On the
       current design the drop analysis of stack A's baseline and stack B's
       planner passes every path, and only the compute die grid misses its
       share (row 12).
   * - 9
     - The budgets covered setup only. Both clocks come from one source, and
       with the dies at opposite corners their insertion delays differ by
       about 58 ps. A lane link whose bumps sit over their registers has a
       minimum delay near the 46 ps clock-to-output time at the fast corner,
       against 12 ps of hold plus 58 ps of skew, so it fails hold by about
       24 ps while each die's own STA passes.
     - high
     - A hold requirement of skew plus hold margin is split per port
       between the dies and written as minimum input and output delays, so
       that both dies' guaranteed minimum delays together cover it. The skew
       is each transfer's own, from the clock arrival of its two instances
       with the dies at either corner.
     - ``tests/plan/test_budgets.py`` (``test_hold_budgets_cover_skew``) and
       ``tests/plan/test_budget_split.py``: passing.
       ``tests/plan/test_clock_skew.py`` and ``make clock-test``, with the
       clock file's uncertainty: passing. Routed clock check
       (``flow/sta/check_clock.py``) of the current design with 15 ps of
       uncertainty: passing in the recorded runs, worst margin 0.3 ps on
       stack A's 952 transfers (28e952a) and 0.1 ps on stack B's 1190
       (c2d34bb), both on ``d2d_lane2_bank_ready`` ("Stacks A and B on the
       mended RTL at 2560 nm"). Flat STA hold at both corners, every bond
       port timed against its own copy's registers, and block-level hold of
       the planner's blocks against those budgets at sign-off: passing in
       the same runs (stack B's worst block hold +1.9 ps on the ``bank``).
       The margins are thin; see the known issues.
   * - 10
     - With straight feedthroughs a channel keeps its number through every
       lane. The LSU link to bank 2 enters lane 0 on channel 2, so lane 2
       must bond channel 2 while lane 1 bonds channel 1, which one shared
       lane netlist cannot do. Only one bank's LSU link could reach its bank.
     - high
     - Channels shift by one per lane. West channel 0 goes to the bond and
       west channel i leaves east as channel i - 1, and return signals run the
       other way, so every copy bonds channel 0.
     - Engine test ``channels_shift_by_one_per_lane`` and
       ``tests/plan/test_edges.py`` (``test_chain_through_three_lanes``,
       ``test_chain_edge_pins_mate``): passing. ``make ci-stack`` hardened one
       ``lane_ft`` wrapper for both lanes: passing in the recorded run
       ("Stack flow: first runs of the planner chain on stack CI").
       ``make planner-a`` on stack A hardened one ``lane_ft`` for all four
       lanes and routed all four LSU links; both dies equal their RTL by
       ``make equiv``: passing in the recorded run ("Stack A planner: full run
       against the baseline").
   * - 11
     - Resetting one clock domain alone loses or duplicates credits. If
       ``rst_mem_n`` is asserted while a lane holds 2 of 4 credits with two
       requests in flight, the bank drops both requests and the lane never
       gets those credits back. If the bank instead returns its full depth
       on reset exit, the lane's count reaches 6 of 4 and overruns the queue.
     - high
     - A registered link-ready bit runs each way. Either reset takes both ends
       down, both flush and reload their credits, and sending resumes only
       when both ends are ready. No port accepts a transfer while the logic
       behind it is in reset. The ready bits are counted in the bump budget.
     - ``tests/cases/stack/tb/tb_stack.sv`` with ``stack_ref.sv``, steps
       for each reset alone in mid-traffic, a short pulse of each, and a read
       in the first cycle after release, in every configuration of
       ``make rtl-test``, and the planted ``bug_flush`` and ``bug_credit``:
       passing (results in "Test stack", section "Verification").
   * - 12
     - The IR-drop limit was shared between the die grid and the partition
       grids only. The memory die's current also flows through the compute
       die grid, which carries both dies' current. With 35 mV split 15 mV to
       the die grid and 20 mV to the partition grid, a memory cell could see
       15 mV (compute die grid) plus 15 mV (memory die grid) plus 20 mV (bank
       grid), 50 mV in all.
     - medium
     - The limit is shared over the whole series path of the memory die's
       supply: compute die grid, bond, memory die grid and bank grid. The
       compute die grid's share is sized for both dies' current.
     - IR share derivation, ``make spec-check``: passing. ``make ir`` judges
       each level and the sum along each path. On the current design it ran
       on stack A's baseline (28e952a) and stack B's planner (c2d34bb):
       every path passing, compute die grid failing
       at 13.0 / 15.2 mV (stack A baseline) and 13.2 / 15.4 mV (stack B
       planner) of 10 with OpenSTA's power, VDD / VSS, in the recorded runs
       "Stacks A and B on the mended RTL at 2560 nm" and "Stack B's baseline
       dies and both stacks after the drop at 2560 nm". Stack A's planner
       was not analysed. The cause and the stand-in figures are in "Compute
       die grid at the design figure".
   * - 13
     - The planner's own check required one master-to-master map for every
       instance pair of two bonded masters. In arrangement B with an offset
       of d = 20480 nm and 71680 nm tiles, lane k meets bank k with the map
       (51200 - u, v) and lane k - 1 meets bank k with
       (122880 - u, 71680 - v), so the check refused the second release.
     - high
     - A bond region is a master pair with one map. Equal maps are required
       only within a region, and each link gets a region that holds every one
       of its instance pairs.
     - Engine tests ``offset_along_the_row_shares_one_map_per_link`` and
       ``stack_b_size_plans_with_straddling_banks``, e2e test
       ``offset_memory_die_mates``, and ``tests/plan/test_mating.py``
       (``test_offset_is_not_whole_tile``): passing. Full-size run B: passing
       in the recorded runs "Second run of stack B: the hold window across
       corners" (0916587) and "Stacks A and B on the mended RTL at 2560 nm"
       (c2d34bb), each of which planned 2172 bumps a die, all matched.
   * - 14
     - Every bank's LSU link ports share one bank-frame site in the LSU link
       strip. Over bank 0 it lies in the ``lsu`` (map (143360 - u, v)) and
       over bank k in lane k - 1 (map (122880 - u, 71680 - v)),
       at the 2560 nm pitch. Two regions
       with different compute masters hold one bank port, and the plan did
       not say how one pin serves both. Matched separately, the ``lsu``
       region's best bank rows (2 to 13 in a worked case) and the lanes'
       (14 to 25) do not overlap, so bank 0's bump or banks 1 to 4's would
       leave the pin. Moving all LSU links to the lane link strip instead
       needs 5 x 76 = 380 pins on the ``lsu``'s east edge, which holds 332.
     - high
     - Every master port a bit bonds through is tied to its partners by the
       pairs' maps, and the tied ports form one unit whose site is chosen
       once over all pairs ("Sites and bond regions"). A loop of ties with
       two different maps is refused.
     - Stack B plan of the planner's chain (``make planner-b``) with
       ``d2dcheck`` and ``read_3dbx`` on its written assembly: passing in the
       recorded run "Stacks A and B on the mended RTL at 2560 nm" (c2d34bb,
       2172 of 2172 matched, 4344 compared and 0 differing, bump over pin
       4269 of 4269 before and after routing).
   * - 15
     - Lane 4's east strip has no bank above it (the memory die ends at
       x = 430.08 um, the compute die at 450.56 um), but lane 4 shares the
       lane master's bond pins of that strip. Its 38 bond inputs of bank 5's
       would-be LSU link feed pass-through buffers and float. The tie rule
       covered channel inputs on edges only.
     - high
     - A bond input that some copy leaves without a mate gets a tie-low
       output beside it, two M7 tracks east inside the same pad square, and
       the die top joins the pair in that copy ("Routes and feedthroughs").
     - The driven-inputs check on the routed die tops of ``make planner-b``:
       passing in the recorded run "Stack B's baseline dies and both stacks
       after the drop at 2560 nm" (c2d34bb, 0 undriven inputs on both dies,
       lane 4's tied bond inputs included).
   * - 16
     - The worked skew example gave 130.0 ps against 14.5 + 192.2 ps and a
       20 ps uncertainty, 97 ps, while the allowance table gives 89 ps for
       the LSU link to bank 3, and it said that every stack A allowance is set
       by a fast compute die against a slow memory die, which holds for the
       lane links only.
     - low
     - The example is recomputed from the arrival table (now
       211.6 - 134.4 + 15, rounded up to 93 ps), and the text says which corner pair sets each
       kind of link. Stack B's LSU allowances rest on the ``lsu``'s slow
       tree, which is measured on B's own routed blocks before B is frozen.
     - ``make spec-check`` recomputes every allowance in the table (the
       example's figures are typed from it): passing. B's tree figures:
       ``make tree-figures`` on the planner's routed blocks of stack B at
       2560 nm (2403612), recorded in "Stacks A and B on the mended RTL at
       2560 nm".
   * - 17
     - The tile table gave B's ``lsu`` stack A's area (3625.1 um2, 69.2 um).
       B's ``lsu`` takes 4160.5 um2 at LEF footprint, 89.3 um at a
       71680 nm height, 63% of its 92160 nm tile.
     - low
     - B's ``lsu`` has its own row of the tile table, from its block flow
       synthesis (4132.0 um2 with the macros at Liberty area).
     - ``make spec-check`` (``Tile sizes / B, lsu width``): passing.
   * - 18
     - Edge pins were set back "at least half a pitch inside the tile". Read
       as half a bump pitch, the outer east track would be x = 70.416 um, the
       track of the last bump column's bond pins, and a bond pin 672 nm long
       would short two edge pins in every row.
     - low
     - The set-back is half an M7 track pitch (32 nm), and the spec gives the
       east tracks of a 71680 nm tile (71.568 and 71.632 um).
     - ``tests/plan/test_pins.py`` (bond pins inside their pads) and
       ``tests/plan/test_edges.py``: passing. No short on the routed
       blocks: every stack B planner block passes its 19 sign-off checks,
       routing and LVS included, in the recorded run "Stacks A and B on the
       mended RTL at 2560 nm" (c2d34bb).
   * - 19
     - The bound sends a bank's excess hold to the compute die, where the hold
       split by data path puts most of it on a lane pass-through that nothing
       checks. Case ``row`` of ``tests/cases/plan/stackgen.py`` with both
       periods at 480 ps and ``die_skew_ps`` 100: the bank's ``resp[1]`` has a
       smallest setup share of 105 ps (bank 2), so its bound is 45 ps, and
       bank 0's copy gives 37 of its 82 ps to the compute die. Lane 0's
       pass-through (``ft_bank_resp_b[1]`` to ``ft_bank_resp_w0[1]``, data path
       26.1 ps against 6.2 ps at the ``lsu`` input) takes 30 of them and the
       ``lsu`` input 7, although its own bound left it 78 ps. The lane's
       budget then asks for ``set_min_delay 60`` and ``set_max_delay 39`` on
       one path (30 and 39 without the bound), and lane 0's own copy has 60 ps
       of hold in 59 ps of setup. The planner exits 0. On stack B the same
       move put all 7 ps of bank 1's excess at ``rsp_flit[12]`` on lane 0's
       pass-through (60 to 67 ps) and none on the ``lsu``.
     - medium
     - A pass-through copy's hold share is bounded by the smallest setup
       share of its path less ``feedthrough_delay``, as a register port's is
       by ``register_delay``. A die whose hold share is more than the sum of
       its stages' bounds gives the excess to the other die, which splits it
       by data path as before, and a stage that would go over its bound takes
       the bound and leaves the rest to the die's other stages. Hold that no
       stage has room for refuses the plan, naming the signal and both register
       ports. The review's order (the other die's register first) was not
       taken, because splitting by data path wherever no bound binds keeps
       the stack A and B plans as they were. Case ``row`` at 480 ps now plans
       with bank 0's ``resp[1]`` at 45 ps, lane 0's pass-through at 14 ps
       (bound 39 - 25) and the ``lsu`` input at 61 ps. Lane 0's budget asks
       for ``set_min_delay 14`` within ``set_max_delay 39``, and no window of
       the plan is narrower than 25 ps on a pass-through or 60 ps at a
       register port. Since fd36ac7 a die's share is split between its stages
       by their bounds (row 22), and the same case gives lane 0's pass-through
       9 ps (bound 14) and the ``lsu`` input 66 ps (bound 93).
     - ``tests/plan/test_budget_split.py`` on ``row_480ps`` (``row`` at
       480 ps and 100 ps skew): ``test_bank_excess_split_by_bounds_on_the_compute_die``,
       ``test_pass_through_windows``, ``test_register_hold_below_setup``,
       ``test_die_shares_follow_estimates`` and
       ``test_partition_shares_in_sdc``, the last two against the bounded
       split of ``tests/plan/budgetmodel.py``, which agrees with the planner
       on every earlier split case: passing. On the planner of 19d70a9 all but
       ``test_register_hold_below_setup`` fail, with lane 0's
       ``ft_bank_resp_b[1]`` at ``set_min_delay 60`` within
       ``set_max_delay 39``.
   * - 20
     - The bound is applied once per die, compute die first, and lowers the
       whole die's hold share, so a register that the memory die hands hold
       back to is never checked again. Case ``chain`` at 380 ps (generated
       ``die_skew_ps`` 60 and ``register_delay_ps`` 60): the ``lsu``'s
       ``cmd3[0]`` has a setup share of 81 ps and a bound of 21 ps, and holds
       26 of the 80 ps hold need, with 54 ps on the four lane pass-throughs
       and none on bank 3. Bringing the ``lsu`` to 21 ps also strips the
       pass-throughs and hands bank 3 15 ps against its 5 ps bound (setup
       share 65 ps), and the memory die's pass hands 10 ps back. The ``lsu``
       budget gets ``set_output_delay -min -25`` on ``cmd3[0]``, 4 ps over
       the bound, with no message. A split of 21 ps on the ``lsu``, 5 ps on
       bank 3 and the 54 ps the pass-throughs already had meets both bounds.
     - low
     - The bounds depend on setup shares alone, so they are known before any
       hold moves, and each transfer is settled in one step over both dies,
       with no order between them and nothing to check again. A register
       stage at its bound leaves its excess to the other stages of its own
       die, and only what the die cannot hold goes to the other die. A hold
       need larger than the bounds of all the transfer's stages refuses the
       plan with the signal and both register ports named. Case ``chain`` at
       380 ps now plans with ``cmd3[0]`` at 21 ps on the ``lsu``, 15, 16, 17
       and 11 ps on lanes 0 to 3 and none on bank 3, and the ``lsu`` budget
       writes ``set_output_delay -min -21``. With the split by bounds of
       fd36ac7 (row 22) the figures are 19, 15, 17, 18 and 11 ps, and
       ``-19``. Case ``row`` at 380 ps and
       100 ps skew is refused with ``signal d2d_lsu0_cmd[0]: hold need 120
       ps exceeds the 82 ps that its stages can take within their bounds,
       from lsu.cmd0[0] in u_lsu to bank.cmd[0] in u_bank0``.
     - ``tests/plan/test_budget_split.py`` on ``chain_380ps``:
       ``test_register_excess_stays_on_its_die``,
       ``test_register_hold_below_setup`` and the split tests named in row 19.
       ``tests/plan/test_refusals.py`` on ``row_380ps``:
       ``test_hold_need_beyond_the_bounds``. All passing. On the planner of
       19d70a9 the ``lsu``'s ``cmd3[0]`` holds 25 ps within 81 ps of setup,
       and ``row_380ps`` plans.
   * - 21
     - A register port whose smallest setup share is below
       ``register_delay`` gets a negative bound, which the planner takes as
       zero, so the hold of every copy at that port leaves its die. Such a
       share gets through because the route check counts one pass-through
       fewer than the estimate of "Budgets", leaving out the one from the bond
       pin to the edge of the partition where the link crosses. Case ``row``
       at 350 ps with ``die_skew_ps`` 100: bank 2's response route passes
       the check at 332 ps of 350, but its stage estimates add up to 246.1 ps
       against A = 240 ps, with three pass-throughs of 25 ps and not two.
       Bank 2's ``resp[0]`` gets 59 ps of setup, the bank's bound is -1 ps,
       and the memory die's hold of all three copies goes to the compute die
       (bank 0's 71 ps to 0, the compute die's 49 to 120 ps). Lane 0's
       pass-through then asks for ``set_min_delay 98`` against
       ``set_max_delay 34`` (40 without the bound), and no message names the
       setup shortfall.
     - low
     - The route check counts every pass-through that the estimate counts,
       and a link whose routes all miss the period is refused with the
       fastest estimate. Case ``row`` at 350 ps is now refused with ``link
       d2d_lsu2_cmd: no route from u_lsu to u_bank2 fits the transfer period,
       the fastest needs 353 of 350 ps``. A smallest setup share below
       ``register_delay`` (or ``feedthrough_delay`` on a pass-through) refuses
       the plan, and no bound is clamped. Built with the route check as it
       was, the planner gives on the same case ``port bank.resp[0]: setup
       share 59 ps in u_bank2 is below register_delay (60 ps), so no hold
       share fits``. The refusal is set at the fixed delay rather than at the
       stage's estimate, because only a negative bound breaks the hold split,
       and a share between the two is a setup shortfall, which is the route
       check's to catch. None of 175 generator cases tried (five cases,
       periods of 300 to 700 ps, skews of 40 to 200 ps) reached it.
     - Engine test ``route_check_counts_every_pass_through_of_the_estimate``
       (``src/d2dplan/test``), and in ``tests/plan/test_refusals.py``
       ``test_every_route_misses_the_period`` on ``row_350ps`` and
       ``test_setup_share_below_register_delay`` on ``lane_corners``:
       passing. ``lane_corners`` is one lane with its read bus alone, the
       registers of its even and odd bits at opposite tile corners on both
       dies. Its route check refuses it at 149 ps and passes it at 150 ps,
       where ``bank.rd_data[1]`` gets 59 ps of setup in ``u_bank0`` and the
       plan is refused. On the planner of 19d70a9 the engine test finds a
       route of 311 ps where the estimate gives 361 ps, and ``row_350ps`` and
       ``lane_corners`` at 150 ps both plan. No test reaches the pass-through
       form of the setup share refusal. The route check judges a link as a
       whole, so one bit's own estimates can still miss the period by a few
       ps with no refusal, which the expected failure
       ``test_transfers_fit_at_the_route_limit`` lists (see the known
       issues).
   * - 22
     - Inside one die the hold share went to the stages by data path, so a
       long pass-through took most of it whatever its window. Third stack B
       run (ab47e0a): bank 0's response hold, moved to the compute die by the
       bound, went mostly to lane 0's pass-through (``set_min_delay 50``
       within ``set_max_delay 147`` on ``ft_bank_rsp_flit_b[27]`` to
       ``ft_bank_rsp_flit_w0[27]`` when the fd36ac7 exports are planned with
       the split by data path), while the
       ``lsu`` input behind it had 400 to 700 ps of setup share. The
       ``lane_ft`` missed output hold at sign-off by 7.9 ps on that path
       (15 of 375 endpoints).
     - medium
     - Each die's share is split between its stages in proportion to their
       bounds, the last in path order taking the rounding, a stage over its
       bound clamped and the rest split again. The same path now gets
       ``set_min_delay 22``; the ``lane_ft`` pass-throughs' minimum delays
       fall from 33.5 to 24.9 ps on average and from 59 to 35 ps at most, and
       the ``lsu`` outputs' hold shares rise from 64.5 to 67.6 ps on average.
     - ``tests/plan/test_budget_split.py``:
       ``test_bank_excess_split_by_bounds_on_the_compute_die`` (lane 0 9 of
       its 14 ps bound, the ``lsu`` input 66 of 93) and
       ``test_register_excess_stays_on_its_die``, against the split of
       ``tests/plan/budgetmodel.py``, with two planted splits by data path
       that the model refuses: passing; both fail on the planner of
       c1a625d. Block sign-off of the fourth stack B run (fd36ac7): the
       ``lane_ft`` passes its 19 checks.
   * - 23
     - A pass-through at its bound cannot reach the block flow's hold target.
       The block can give a path at most ``r (S - 15)`` of hold inside its
       15 ps setup margin, and repairs hold to 20 ps over the budget, while
       the bound is ``floor(r (S - 30))``, so a pass-through at its bound
       keeps about 6.5 ps at repair, less than the 12 ps that routing has
       taken. A register port at its bound keeps about 18 ps, because the
       flop's own clock-to-output covers the ``register_delay`` the bound
       takes off. Case ``row`` at 700 ps with the ratio: ``lane_ft``
       ``ft_bank_cmd_w1[0]`` to ``e0[0]`` is written ``set_max_delay 98``,
       ``set_min_delay 31``, its bound, against at most 35.7 ps that the
       block can give. On stack A (fd36ac7 exports) lane 3's
       ``ft_bank_lsu_ready_w0`` takes 6 of its 11 ps bound inside 57 ps,
       12.1 ps to spare at repair, while the ``lsu`` port of the same
       transfer has about 64 ps. Stack B's narrowest pass-through keeps 24 ps.
     - medium
     - None in release 2.0. The fix (a pass-through bound of
       ``floor(r (S - 15)) - 20``, never below 0) needs the block flow's
       margins as inputs of the plan, which the bump plan does not carry, and
       it moves every split with a pass-through. Listed in the known issues.
     - Block sign-off of the ``lane_ft`` (fd36ac7): the fourth stack B run's
       passes its 19 checks, and those of stacks A and B after the drop meet
       hold and miss one slew pin each (120.2 and 124.2 ps against 120).
       With the port buffers at far pins, the ``lane_ft`` of stack B after
       the drop (f0aeef6) and of stack A before and after the drop (8a1f18a)
       pass all 19 checks, and so does every planner ``lane_ft`` of the
       current design, before the drop (28e952a, c2d34bb) and after it
       (f117687). Not covered by a test.
   * - 24
     - ``hold_corner_ratio`` is the flop's fast-over-slow delay (0.43), but
       the bound argues from hold buffers, whose ratio is 0.38 on the
       installed libraries with the derates (BUFx2 10.62 / 27.84 ps, HB1xp67
       and BUFx4 0.38 as well, OpenSTA on the SS and FF Liberty). The bound
       overstates what padding gives by ``0.05 (S - fixed)``, 2.5 to 7 ps on
       stack B's bank outputs at their bound.
     - low
     - None in release 2.0. With 0.38 every window of stack B still keeps at
       least 15.8 ps over what its block can give, by the same model. The
       ratio's derivation in "Budgets" names the flop.
     - Not covered by a test; the figures come from the review's own model.
   * - 25
     - The rounding of a die's hold split lands on the last stage in path
       order, which on the launch die is the pass-through at the bond,
       usually the narrowest window. Stack A ``d2d_lsu3_cmd_flit[0]``: 101 ps
       over bounds 47, 79, 79, 73 and 12 ps is 16.4, 27.5, 27.5, 25.4 and
       4.2 ps exactly, and is written 16, 27, 27, 25 and 6 ps, so lane 3
       takes 1.8 ps more than its part.
     - low
     - None in release 2.0; largest-remainder rounding would fix it and
       changes every split again.
     - Not covered by a test.
   * - 26
     - The specification's example of the bound (bank 0's ``rsp_flit[11]``
       keeps 57 ps, the ``lsu`` 62 ps) sums to 119 ps, while the skew table
       gives 97 ps on that link, so ``hL + hC`` would be 117 ps. The example
       was worked on the 0916587 exports, with 99 ps of skew.
     - low
     - The example names the exports and the skew it was worked with.
     - Not recomputed by ``make spec-check``.
   * - 27
     - The internal bar was judged by comparing the gap to the baseline's
       reference run with the spread of its reruns. That accepts a planner
       figure below every baseline run: stack A before the drop at 5518ed9
       (+227.2 ps against five runs of 236.6 to 257.2 ps) was written "met
       as written".
     - medium
     - The planner's figure meets the bar only at or above the lowest of the
       baseline's runs, or above its reference run where no reruns were
       made, and the baselines before the drop were rebuilt with the block
       flow of the planner's runs. Stack A's compute die before the drop and
       stack B's compute die are now listed as missed.
     - Run records "Stack A's baseline with the 2.0 block flow, and both
       flows' rerun noise" and "Stack B's baseline with the 2.0 block flow"
       (894126e). Not covered by a test: the comparison script judges only
       the bars one run can judge.
   * - 28
     - The experiment that put the planner lane's internal cost on "the pins
       under the bumps" swapped every pin of the lane for the stock
       placer's, the pass-through edge pins as well as the bond pins, so it
       did not separate the two.
     - medium
     - The cause is read again from the routed lanes' cells: about 600 more
       cells outside the core in the planner's lane, nearly all repeaters
       and buffers of pass-throughs that cross the tile between facing edge
       pins. The known issues name the pass-throughs as the likelier cause;
       no run moved the edge pins alone and no planner change was built.
     - Run record "The planner lane's internal cost: pins or wrapper", last
       section (cell counts of four routed lanes). Not covered by a test.
