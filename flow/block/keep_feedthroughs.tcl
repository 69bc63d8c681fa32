# Feedthrough buffers stay in place
#
# A feedthrough wrapper passes each channel bit through one buffer (u_ft_N),
# in the planner's wrappers and in the baseline's gate-level form alike. The
# stock flow removes every buffer before timing-driven global placement, and
# in the release 1.1 run that left one lane_ft channel bit with no cell, so
# that two ports met on one net. The buffers are marked dont_touch right after
# synthesis and freed after global placement (free_feedthroughs.tcl).
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_ft_[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "keep_feedthroughs: $kept feedthrough buffers kept"
