# Feedthrough buffers free again after global placement
#
# Hold repair stops with RSZ-3009 when it must buffer a net whose only load is
# dont_touch (an input port that feeds a kept u_ft_N buffer), so the mark is
# taken off once the stock remove_buffers of global placement is past. Later
# repair runs with SKIP_BUFFER_REMOVAL on wrapper masters and does not remove
# them.
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if {[regexp {^u_ft_[0-9]+$} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr freed
  }
}
puts "free_feedthroughs: $freed feedthrough buffers freed"

# The stock buffer_ports skipped the ports that a kept buffer drives or is
# driven by, so a u_ft_N buffer drove the die-top hop and the next lane's
# input wire itself, and 34 of its pins broke the slew limit in flat timing of
# the d35569b planner run. Each such port gets the BUFx2 at its pin that the
# stock step would have put there. The marks must be off first, because
# insert_buffer refuses a net driven by a dont_touch cell (RSZ-3003).
if {[info exists ::env(DONT_BUFFER_PORTS)] && !$::env(DONT_BUFFER_PORTS)} {
  set dbu [$block getDbUnitsPerMicron]
  set port_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
  set buffered 0
  set ends {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_ft_[0-9]+$} [$inst getName]]} continue
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} continue
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -location [list $x $y] \
        -buffer_name [$inst getName]_$pin
      dict incr ends [$inst getName]
      incr buffered
    }
  }
  puts "free_feedthroughs: $buffered feedthrough ports buffered"

  # A u_ft_N buffer that now stands between two port buffers is a third cell
  # on a pass-through that the plan costs as one buffer stage. In the 6b0208c
  # planner run such a lane_ft pass-through took 61.1 ps against its 57 ps
  # window, and a hold window leaves no room to remove a stage later. It is
  # taken out, and the two port buffers with the wire between them remain, for
  # repair_design to size and buffer.
  # Joined by hand, because remove_buffers with a list of instances removed
  # thousands of other buffers of the lane_ft as well.
  set between [lsort [dict keys [dict filter $ends value 2]]]
  set cells_before [llength [$block getInsts]]
  foreach name $between {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  set removed [expr {$cells_before - [llength [$block getInsts]]}]
  if {$removed != [llength $between]} {
    error "free_feedthroughs: $removed cells removed for [llength $between] feedthrough buffers"
  }
  puts "free_feedthroughs: [llength $between] feedthrough buffers between port buffers removed"
}

# A port whose only cell is a buffer far from its pin gets a buffer at the pin.
# Timing-driven global placement of the fd36ac7 stack B lane_ft put the
# buffer of the pass-through output ft_bank_rsp_flit_w3[27] (place1628) by its
# input, 79 um from the output pin, so the free_feedthroughs buffer above was
# never added and that one cell drove the whole wire. repair_design found the
# net over the slew limit and left it (it repairs no net whose load is a
# port: 102 such nets found, 0 buffered, on that block's global-route
# database), and it was 124.2 ps at sign-off against 120. With a buffer at the
# pin, the long wire lies between two cells, where repair can buffer it.
if {[info exists ::env(PORT_BUFFER_REACH_UM)] && $::env(PORT_BUFFER_REACH_UM) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(PORT_BUFFER_REACH_UM) * $dbu}]
  set port_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
  set clock_port $::env(BLOCK_CLOCK_PORT)
  set far 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_port} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    # Only a buffer's port: a register or gate at a port is left to the stock
    # port buffering, so bond ports get no second buffer.
    set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {![llength $lib_cell] || ![get_property [lindex $lib_cell 0] is_buffer]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) + abs($iy - $y) <= $reach} continue
    incr far
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_reach_$far
  }
  puts "free_feedthroughs: $far ports with their buffer over $::env(PORT_BUFFER_REACH_UM) um from the pin buffered at the pin"
}
