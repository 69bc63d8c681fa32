# Timing repair after the tree, against budgets measured from the built tree
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement
# The stock cap of 20% new buffers stopped the CI lsu at 607 hold buffers
# (RSZ-0060) once its host ports had a hold budget, so allow twice that.
repair_timing_helper -max_buffer_percent 40

# Hold buffers beyond the margin show only once repair's buffers are
# legalized, so the trim runs after a placement pass.
detailed_placement
source $::env(BLOCK_FLOW)/hold_eco.tcl
d2d_hold_trim $::env(HOLD_SLACK_MARGIN) $::env(HOLD_TRIM_GUARD_PS) $::env(HOLD_TRIM_SETUP_BELOW_PS)
d2d_hold_eco $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) $::env(HOLD_ECO_CELL) \
  $::env(HOLD_ECO_COST_PS) $::env(HOLD_ECO_ROUNDS)
detailed_placement
