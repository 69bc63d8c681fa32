# Stack A before the drop with the 2.0 planner (8a1f18a)

Release 1.3's stack A figures came from the 1.3 planner and block flow
(5518ed9). Since then the planner bounds each stage's hold share by the
corner ratio and splits a die's share by those bounds, stack A's planner
uncertainty is 15 ps, and the block flow trims hold buffers beyond the need
and buffers far port pins. This run rebuilds stack A's planner flow with all
of that, to see whether stack A's bars stay met.

## Launch

In a clean clone of 8a1f18a with an empty build folder (linked under
/var/cache), beside the stack A drop release and the stack B drop baseline:

    make planner-a NUM_CORES=6
    make -j3 signoff-blocks SIGNOFF_RUN=planner
    make equiv RUN=build/stack/stack_a/run

Every stage of the planner chain passed except `baseline-compare`, which
stopped because no stack A baseline was built on this machine (`figures
missing: build/die/stack_a/baseline/sta/compute/slow/summary.txt`). The
comparison below is made by hand against release 1.3's baseline (5518ed9,
run record "Stack A with each flow's own clock trees"), whose block flow
had neither the hold trim nor the port buffers at far pins. The baseline
was not rebuilt. `harden-blocks` took 3960 s.

## Figures

| item | baseline (5518ed9) | planner (8a1f18a) |
|---|---|---|
| mating | by construction | `d2dcheck` pass, `check_3dblox` pass, bump over pin pass before and after routing; swapped-net, floating-die and moved-pin copies refused |
| bond ports failing, compute slow / fast, memory slow / fast | 177 / 2, 0 / 0 | 0 / 0, 0 / 0 of 952 |
| interface setup / hold WNS, compute slow | -574.3 / +81.5 | +149.6 / +73.9 |
| interface setup / hold WNS, memory slow | +129.7 / +75.1 | +39.9 / +55.2 |
| interface hold WNS, compute / memory fast | +33.4 / +29.5 | +30.6 / +19.8 |
| internal setup WNS, compute / memory slow | +240.9 / +360.6 | +229.3 / +361.1 |
| internal hold WNS, compute / memory fast | +22.2 / +25.9 | +21.3 / +24.6 |
| every internal TNS | 0 | 0 |
| pins over 120 ps slew at die level, compute slow / fast, memory | 1119 / 101, 42 / 0 | 8 / 4, 0 / 0 |
| routed clock check (952 transfers) | pass, 6.1 ps to spare | pass, 9.0 ps to spare (`d2d_lane3_bank_ready`, 104 allowed, 95.0 routed) |
| interface length | 235,043 um | 85,190.8 um (compute 72,936.8, memory 12,254.0), 63.8% less |
| die tops: unrouted, DRC, antenna | 0, 0, 0 | 0, 0, 0 on both dies |
| undriven partition inputs | 0 | 0 |
| dies against their RTL (`make equiv`) | both equal | both equal, 6 passed with the planted swap and drop refused on each die |

Routed clock arrival, slow corner, estimate / routed: lanes 174.6 to 179.3
/ 176.5 to 179.4 ps, `lsu` 214.3 / 213.2, banks 185.8 to 187.3 / 191.6 to
194.2 ps.

Compute die worst internal setup: `u_lane0` register file
(`u_rf.g_macro[0]`) into `g_elem[0].product[30]`, the same multiply path as
in every earlier stack A run. Worst internal hold at the fast corner:
`u_lane0/u_core/result_q[37]` into a register-file SRAM.

## Blocks

| master | final ORFS report, setup slow / hold fast | `signoff` (timing, layout, decks, logic; fresh process), worst setup SS / hold FF |
|---|---|---|
| `lsu` | +17.2 / +7.3 ps | 19 passed, +20.0 / +6.2 ps |
| `lane_ft` | +12.6 / +9.9 ps | 19 passed, +12.6 / +9.9 ps |
| `bank` | +20.0 / +10.2 ps | 19 passed, +20.3 / +9.8 ps |

Power and ir stay open in every block (no block bench). Every block's own
final report meets setup and hold, and so does sign-off.

## Judgment

Every bar that one run judges is met: mating, every bond port at both
corners on both dies, the clock check, DRC, length (63.8% below) and block
sign-off. Internal setup: the compute die is 11.6 ps behind the 1.3
baseline's reference run, inside the 20.6 ps that the baseline's figure
spreads over its five runs (`make noise-a`, run record "Rerun noise of the
compute die's internal setup"), and 7.3 ps below the lowest of them; the
memory die is 0.5 ps ahead. Internal hold is 0.9 ps behind on the compute
die, where the baseline's five runs spread over 0.0 ps, and 1.3 ps behind
on the memory die, whose rerun noise was not measured on stack A. By the
letter of the bar the compute die's internal hold is missed by 0.9 ps; the
baseline compared with is of an older block flow and was not rebuilt.
