# Feedthrough buffers free again after global placement
#
# Hold repair stops with RSZ-3009 when it must buffer a net whose only load is
# dont_touch (an input port that feeds a kept u_ft_N buffer), so the mark is
# taken off once the stock remove_buffers of global placement is past. Later
# repair runs with SKIP_BUFFER_REMOVAL on wrapper masters and does not remove
# them.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_ft_[0-9]+$} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr freed
  }
}
puts "free_feedthroughs: $freed feedthrough buffers freed"
