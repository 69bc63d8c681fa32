# Block flow: the final report's parasitics

Release 1.3's planner `bank` passed sign-off's output hold on `rsp_flit[9]`
by 0.7 ps while its own final ORFS report read -1.2 ps (TNS -2.5). A block
owner reads the flow's report first, so the two must agree.

## Cause

The stock `final_report.tcl` extracts the routed block and reads the SPEF
once, with `read_spef` and no corner, and then writes `6_finish.rpt`. The
block flow loads two corners (slow and fast). With the same SPEF read once
for each corner (`read_spef -corner slow`, `read_spef -corner fast`), the
fast corner's figures change and equal sign-off's, which extracts afresh and
times one corner a session.

We read the routed CI `bank` of the CI run at af9103b (clean clone, empty
HOME) in one OpenROAD session with the flow's settings and its budget SDC,
first with one read and then with one read per corner:

| fast corner, worst hold | SPEF read once | SPEF read per corner | `signoff --only timing` |
|---|---|---|---|
| `u_rsp_queue.count[0]` reset removal | 16.04 ps | 18.46 ps | 18.463 ps |
| `u_rsp_queue.count[1]` reset removal | 16.06 ps | 18.49 ps | 18.493 ps |
| `rsp_index` reset removal | 16.13 ps | 18.72 ps | 18.719 ps |
| `rsp_flit[11]` output hold | 16.74 ps | 18.26 ps | not read |

The slow corner's setup (117.02 ps) is the same both ways and equals
sign-off's 117.05 ps. The capacitances in the fast corner's paths differ
between the two reads (the clock port's net 4.19 against 4.50 fF), so the
single read leaves the fast corner on other parasitics. Which ones was not
traced inside OpenSTA. The 1.9 ps of the release 1.3 `bank` has the same sign
and size, but that block was not read again.

## Fix

`flow/block/final_report.tcl` runs as the flow's `POST_FINAL_REPORT_TCL`. It
reads the SPEF for each corner of `CORNERS` and writes the final report
again with the stock `report_metrics`. On a copy of the CI `bank` the
rewritten `6_finish.rpt` shows the per-corner figures. The hook changes no
layout. The block flow's repair steps still work on placement and
global-route estimates, so a port that the repair leaves short stays short;
the report now shows it as sign-off does.

Not run: the stack A and B blocks of release 2.0 were not read both ways.
