# Stack B's baseline at c1a625d

`make release-baseline-b RELEASE_BASELINE_CORES=4` ran at c1a625d in a clean
clone with an empty build folder: the baseline plan (bumps in signal order,
its single skew allowance from `clock_trees.baseline.json` with 10 ps of
uncertainty, as frozen), the three masters hardened side by side with the
stock pin placer, both die tops, flat STA, the routed clock check, length
and driven inputs. Every stage exited 0. The baseline flow is the one of
0916587, where the first baseline of stack B ran, apart from two changes:
the block's final report reads the SPEF for each corner, and the die tops
route side by side with the detailed router stopped after 20 passes
(`BASELINE_DIE_DROUTE_END_ITER` in stack B's `flow.mk`). The 0916587 die
tops had not converged after 64 passes and about six hours on the compute
die, and the memory die had not finished.

## Blocks

The final ORFS reports give the same setup as at 0916587: `lsu` +136.8 ps,
`lane_ft` +6.0 ps, `bank` +145.4 ps, with hold at +15.1, +12.2 and +9.9 ps
and TNS 0. Block sign-off was not run again; at 0916587 the `lsu` and the
`bank` passed and the `lane_ft` failed routing and LVS on 29 M7 shorts of
tie pins.

## Dies

| item | compute die | memory die |
|---|---|---|
| detailed route | 20 passes, 108 markers left, about 1 h 40 min | ended after its 17th pass with 7 markers |
| unrouted nets, antenna | 0, 0 | 0, 0 |
| bond ports failing, slow | 265 of 1190 (setup -619.4 ps) | 0 |
| bond ports failing, fast | 4 (setup -65.1 ps) | 0 |
| internal setup slow, TNS | +248.8 ps, 0 | +342.4 ps, 0 |
| internal hold fast, TNS | +18.1 ps, 0 | +16.6 ps, 0 |
| interface routed length | 240,190.8 um | 69,715.6 um |
| undriven partition inputs | 0 | 0 |

Interface length over both dies is 309,907 um. The routed clock check
passes against the baseline's single allowance (worst margin 2.1 ps, `lsu`
to bank 2, 96 ps allowed, 93.9 routed). The compute die's figures equal
those of the 0916587 compute die, which had routed to 85 markers after
64 passes (240,219 um then).

## Against the fourth planner run (fd36ac7)

| bar | baseline | planner | state |
|---|---|---|---|
| internal compute setup / hold | +248.8 / +18.1 | +240.8 / +22.0 | setup 8.0 ps behind, outside the 2.5 ps rerun spread: missed |
| internal memory setup / hold | +342.4 / +16.6 | +340.5 / +23.6 | setup 1.9 ps behind, memory die noise not measured |
| die-top DRC | 108, 7 | 0, 0 | no new violation |
| interface length | 309,907 um | 113,846 um | 63.3% below |

## Rerun noise

`make noise-b NOISE_CORES=2` in the same clone rebuilt the baseline's lane
at clock uncertainties of 8, 9, 11 and 12 ps against the reference's 10 ps,
each timed flat in the reference run's die tops, as stack A's noise was
measured (`noise.txt`):

```
# die figure (ps) reference u8 u9 u11 u12 spread
compute internal_setup_wns_ps 248.8 247.9 246.3 248.7 248.4 2.5
compute internal_hold_wns_ps 18.1 18.8 18.9 19.6 19.7 1.6
```

The spread is 2.5 ps, against 20.6 ps on stack A. The planner's +240.8 ps
lies 5.5 ps below the lowest of the five runs. Both worst paths run in
`u_lane0` from a register-file SRAM to a product register (baseline
`g_elem[0].product[31]`, planner `g_elem[2].product[27]`), where the
planner's pins under the bumps cost internal setup (run record "The planner
lane's internal cost: pins or wrapper"). The memory die was not rebuilt by
the noise runs, so its spread is not measured.
