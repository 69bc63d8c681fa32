# Rerun noise of the compute die's internal setup

The request asks that internal WNS and TNS be no worse than the rebuilt
baseline beyond its rerun noise. In the 5518ed9 release run the planner's
compute die had +227.2 ps internal setup WNS at the slow corner against the
baseline's +240.9 ps. The routing seed changes nothing in this OpenROAD (a
seed-2 baseline gave byte-identical blocks), and the earlier noise figures
came from rebuilds whose budgets had moved for other reasons.

## Method

`make noise-a` and `make noise-planner-a` rebuild the master that sets the
compute die's internal figure, the lane (`lane_ft`), with the clock
estimate's uncertainty at 8, 9, 11 and 12 ps instead of 10. That moves the
skew allowance, and with it every port budget, by 1 to 2 ps, and leaves the
logic, the pins and the floorplan as they are. The `lsu`, the banks and the
routed die tops are the reference run's: a rebuilt lane must have the
reference's pins, and the planner's new plan must leave its change list
unchanged (it did at all four values). These runs compared the pin sections
of the abstracts as text; `flow/sta/same_pins.py`, which the targets use
now, was run on all eight rebuilt abstracts afterwards and found 1002 pins
equal in each. Flat STA then times each die at both corners, and
`flow/sta/noise_summary.py` puts the figures side by side. The four
rebuilds of each flow ran side by side on 3 cores each, in the release
clone of 5518ed9: the baseline's at 74c2130 (1 h 8 min), the
planner's at 0c0af36 (1 h 31 min, with CI beside it). Both commits
have the block flow of 5518ed9.

## Results

Compute die, internal setup WNS at the slow corner and fast hold WNS (ps):

| run | reference (u = 10) | u = 8 | u = 9 | u = 11 | u = 12 | spread | mean |
|---|---|---|---|---|---|---|---|
| baseline setup | 240.9 | 253.5 | 257.2 | 242.2 | 236.6 | 20.6 | 246.1 |
| planner setup | 227.2 | 225.6 | 229.0 | 225.4 | 227.5 | 3.6 | 226.9 |
| baseline hold | 22.2 | 22.2 | 22.2 | 22.2 | 22.2 | 0.0 | |
| planner hold | 22.2 | 22.1 | 22.1 | 22.1 | 22.1 | 0.1 | |

Every internal TNS is 0, and no bond port fails in any planner rebuild. The
memory die was not rebuilt, and its internal figures stay level (+360.6 ps
in both flows).

## Reading

The planner's figure is 13.7 ps behind the reference baseline, inside the
20.6 ps that the baseline's own figure moves over its five runs, so the bar
as written holds. But every planner run lies below every baseline run, by
7.6 ps at the least and 19.2 ps between the means, while the planner's own
runs stay within 3.6 ps. The gap is therefore a steady cost of the
planner's lane and not noise.

On the release's lanes, the 128 product-register endpoints (register-file
read through the multiplier) are on average 10.0 ps worse in the planner's
lane, worse on 85 of 128, and from 95.5 ps worse to 43.5 ps better one by
one. The planner's two worst (`g_elem[0].product[30]` and `[31]`, +235.5
and +238.7 ps) stand 11 to 14 ps below its next. The clock is not the
cause: the product registers clock 4 to 8 ps after the register-file SRAMs
in both lanes (planner 131.5 to 134.5 ps against 138.8 ps on average,
baseline 147.2 to 150.2 against 155.0 ps). The planner's worst path is also
geometrically shorter (61.2 um between its cells against 75.5 um), so the
cost lies in buffering and sizing on the multiplier paths, which both flows
leave alone at over 200 ps of slack.

## Budgets ruled out

To tell the budgets from the pins, the planner's lane was hardened once
more at 64c7e0d with its own pins and netlist and no budget file at all,
so that every port took the block SDC's default of half a period each way
(`make block-harden ... BUDGET=`, 6 cores, 54 minutes). Its internal setup
WNS at block level is +233.0 ps, on the same two endpoints
(`g_elem[0].product[31]` +233.0, `[30]` +236.7 ps), and its 128 product
endpoints are within 1.3 ps on average of the planner's release lane,
against 11.2 ps worse than the baseline's. The baseline's lane hardened the
same way (its own pins, which came out equal to the reference's, 1 h 32 min
beside CI) gave +264.6 ps, 13.9 ps above its release lane, while its product
endpoints came out 8.5 ps worse on average. With the same default budgets
the two lanes' product endpoints differ by 2.7 ps on average (the planner's
worse on 76 of 128), but their worst endpoints by 31.6 ps. The planner's
budgets are therefore not the cause of its low figure, which sits on one
pair of outlying endpoints of element 0; what its lane has and the
baseline's has not is the pin placement under the bumps and its own
feedthrough wrapper, and which of the two it is was not measured.
