# Final report again, with the SPEF read for each corner

# The stock final report reads the SPEF once without a corner, and its fast
# corner then times ports with other parasitics than sign-off's (hold on the
# CI bank's rsp_flit[11] read 16.7 ps, and 18.3 ps with the SPEF read for
# each corner). The report is written again after reading it for each.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_metrics 6 "finish"
