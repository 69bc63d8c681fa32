# Feedthrough buffers stay in place
#
# A feedthrough wrapper passes each channel bit through one buffer (u_ft_N),
# in the planner's wrappers and in the baseline's gate-level form alike.
# Timing repair removes buffers it finds needless (the floorplan step's
# "unbuffer" move among them), and in the release 1.1 run it took every cell
# off one lane_ft channel bit, so that two ports met on one net. The buffers
# are therefore marked dont_touch right after synthesis: they may move, but
# are neither removed nor resized. Repair may still add buffers on their nets.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_ft_[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "keep_feedthroughs: $kept feedthrough buffers kept"
