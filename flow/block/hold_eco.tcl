# Hold buffers on the endpoints that repair_timing leaves short
#
# repair_timing -hold takes no partial step: where the buffers that would
# reach the hold margin cost more setup slack than an endpoint has, it leaves
# the endpoint as it is (RSZ-0064). A bond input whose window is narrower
# than the margin then keeps a hold miss that one buffer would mend. This
# pass walks each endpoint still under the hold margin, finds the input pin
# on its shortest path with the most setup slack through it, and puts one
# buffer in front of that pin alone (insert_buffer -load_pins), so paths that
# do not pass the pin keep their timing. A pin is taken only when its setup
# slack is at least the setup margin plus the buffer's cost at the slow
# corner; the buffer is not removed again, because remove_buffers left the
# timing graph with a dangling pin here, and the log counts any buffer that
# took its pin below the margin. Each round gives an endpoint at most one
# buffer, and the pass ends when a round adds none. Repair and this pass see
# placement parasitics only.

proc d2d_hold_eco_candidates {path_end} {
  set pins {}
  # The path's pins run from the endpoint back to the startpoint (a register
  # output or an input port) and then on through the launch clock pin and the
  # clock tree to the clock port. The walk stops at the startpoint, because a
  # clock pin can tie the endpoint's setup slack and would take the buffer.
  set start [get_full_name [get_property $path_end startpoint]]
  foreach pin [[$path_end path] pins] {
    if {[get_full_name $pin] eq $start} { return $pins }
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "input"} continue
    lappend pins $pin
  }
  # A path that never reaches its startpoint is left without a buffer.
  return {}
}

proc d2d_hold_eco {hold_margin setup_margin buffer_cell cost max_rounds} {
  set cell [get_lib_cells -quiet */$buffer_cell]
  if {![llength $cell]} { error "hold ECO: no library cell $buffer_cell" }
  set cell [lindex $cell 0]
  set inserted 0
  set over 0
  set count 0
  set stuck {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    estimate_parasitics -placement
    # Path ends go stale once the netlist changes, so each round reads the
    # endpoints and their candidate pins by name before it edits anything.
    set work {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      if {[get_property $path_end slack] >= $hold_margin} continue
      set names {}
      foreach pin [d2d_hold_eco_candidates $path_end] { lappend names [get_full_name $pin] }
      lappend work [get_full_name [get_property $path_end endpoint]] $names
    }
    set added 0
    set stuck {}
    set touched [dict create]
    foreach {endpoint names} $work {
      # An earlier buffer of this round may already have mended the endpoint.
      set end_pin [get_pins -quiet $endpoint]
      if {[llength $end_pin] && [get_property $end_pin slack_min] >= $hold_margin} continue
      set best ""
      set best_setup ""
      foreach name $names {
        if {[dict exists $touched $name]} continue
        set setup [get_property [get_pins $name] slack_max]
        if {$setup eq "" || $setup eq "INF"} continue
        if {$best eq "" || $setup > $best_setup} {
          set best $name
          set best_setup $setup
        }
      }
      if {$best eq "" || $best_setup < $setup_margin + $cost} {
        lappend stuck $endpoint
        continue
      }
      incr count
      set load [sta::sta_to_db_inst [get_cells -of_objects [get_pins $best]]]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [$load getLocation] x y
      set hold_before [get_property [get_pins $best] slack_min]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $best] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_eco_$count -net_name hold_eco_net_$count
      dict set touched $best 1
      estimate_parasitics -placement
      set setup_after [get_property [get_pins $best] slack_max]
      if {$count <= 10} {
        puts [format "hold ECO: before %s setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $best $best_setup $setup_after \
                $hold_before [get_property [get_pins $best] slack_min]]
      }
      if {$setup_after < $setup_margin} { incr over }
      incr added
    }
    incr inserted $added
    puts "hold ECO round $round: [expr {[llength $work] / 2}] endpoints under $hold_margin ps, $added buffers added, [llength $stuck] left without one"
    if {$added == 0} break
  }
  estimate_parasitics -placement
  puts "hold ECO: $inserted buffers, $over of them left their pin under the setup margin"
  foreach endpoint [lrange $stuck 0 19] { puts "hold ECO: no buffer fits before $endpoint" }
  if {![llength $stuck]} { return $inserted }
  return [expr {$inserted + [d2d_hold_eco_swaps $hold_margin $setup_margin $stuck]}]
}

# Slower threshold voltage on the shortest path of each endpoint under the
# margin (those given, or every one). A swap keeps the footprint, so this also
# runs after global routing, where buffers would need routing again.
proc d2d_hold_eco_swaps {hold_margin setup_margin {endpoints ""}} {
  if {$endpoints eq ""} {
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      if {[get_property $path_end slack] < $hold_margin} {
        lappend endpoints [get_full_name [get_property $path_end endpoint]]
      }
    }
  }
  set swapped 0
  set left {}
  foreach endpoint $endpoints {
    incr swapped [d2d_hold_eco_swap $endpoint $hold_margin $setup_margin]
    if {[get_property [d2d_hold_eco_endpoint $endpoint] slack_min] < $hold_margin} { lappend left $endpoint }
  }
  puts "hold ECO: [llength $endpoints] endpoints under $hold_margin ps, $swapped cells swapped to RVT, [llength $left] still under"
  foreach endpoint [lrange $left 0 19] {
    puts [format "hold ECO: no buffer or swap mends %s (%.1f ps)" $endpoint \
            [get_property [d2d_hold_eco_endpoint $endpoint] slack_min]]
  }
  return $swapped
}

proc d2d_hold_eco_endpoint {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { return $pin }
  return [get_ports $name]
}

# Worst setup slack through the pins of a cell, clock pins aside
proc d2d_hold_eco_cell_setup {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# replace_cell drops the estimated parasitics of the nets on the cell's
# inputs, the clock net of a register among them, and nothing estimates them
# again. Every swap, trial and undo therefore estimates the cell's nets anew.
# Those are placement estimates, so on global-route parasitics a trial times
# the cell's nets that way both before and after its swap, and the routes'
# parasitics are estimated again once a step is over.
proc d2d_hold_eco_estimate {cell} {
  foreach net [get_nets -quiet -of_objects $cell] { est::estimate_parasitic_net $net }
}

proc d2d_hold_eco_replace {cell master} {
  replace_cell $cell $master
  d2d_hold_eco_estimate $cell
}

# A cell of an endpoint's shortest path goes from LVT or SLVT to RVT where
# that mends hold and takes no pin of the cell under the setup margin. A swap
# is a smaller step than a buffer and is undone exactly, so it serves the
# endpoints whose setup slack pays for no buffer. Each step tries every cell
# of the path and keeps the swap with the largest hold gain.
proc d2d_hold_eco_swap {endpoint hold_margin setup_margin} {
  set target [d2d_hold_eco_endpoint $endpoint]
  set path_end [lindex [find_timing_paths -path_delay min -to $target -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} { return 0 }
  set cells {}
  foreach pin [d2d_hold_eco_candidates $path_end] { lappend cells [get_full_name [get_cells -of_objects $pin]] }
  set start [get_property $path_end startpoint]
  if {![get_property $start is_port]} { lappend cells [get_full_name [get_cells -of_objects $start]] }
  set routed [grt::have_routes]
  set swapped 0
  while {[get_property $target slack_min] < $hold_margin} {
    set best ""
    set best_gain 0
    set tried 0
    foreach name [lsort -unique $cells] {
      set cell [get_cells $name]
      set old [get_lib_cells -of_objects $cell]
      if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} [get_name $old] -> base]} continue
      set new [get_lib_cells -quiet */${base}_ASAP7_75t_R]
      if {![llength $new]} continue
      d2d_hold_eco_estimate $cell
      set tried 1
      set hold_before [get_property $target slack_min]
      set setup_before [d2d_hold_eco_cell_setup $cell]
      d2d_hold_eco_replace $cell [lindex $new 0]
      set setup_after [d2d_hold_eco_cell_setup $cell]
      set hold_after [get_property $target slack_min]
      d2d_hold_eco_replace $cell $old
      if {$setup_after ne "" && $setup_after < $setup_margin && $setup_after < $setup_before} continue
      if {$hold_after - $hold_before > $best_gain} {
        set best [list $cell [lindex $new 0]]
        set best_gain [expr {$hold_after - $hold_before}]
      }
    }
    if {$best ne ""} {
      d2d_hold_eco_replace {*}$best
      incr swapped
    }
    if {$routed && $tried} { estimate_parasitics -global_routing }
    if {$best eq ""} break
  }
  return $swapped
}

# Hold buffers beyond the margin, on paths short of setup
#
# After the tree, repair_timing -hold strung up to six BUFx2 on bond outputs
# of stack B's lsu whose routed hold slack then stood 93 to 104 ps above the
# need at the fast corner, while their setup slack went to -0.4 and -7.2 ps
# at the slow one. Repair run again on the same database with those buffers
# taken out put in four and left hold at 24.9 ps (run record "Hold buffers
# beyond the need"). This pass walks the hold buffers whose setup slack is
# under setup_below, the worst first, and takes out each one whose paths keep
# the hold margin plus guard without it. Every removal is timed at once, and
# one that leaves a load under the margin is undone by a buffer of the same
# cell in its place. Placement parasitics only: it runs before the buffers are
# legalized and routed.
proc d2d_hold_trim {hold_margin guard setup_below} {
  estimate_parasitics -placement
  set candidates {}
  foreach inst [get_cells -quiet hold*] {
    set lib_cell [get_lib_cells -quiet -of_objects $inst]
    if {![llength $lib_cell] || ![get_property $lib_cell is_buffer]} continue
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set setup [get_property $out slack_max]
    if {$setup eq "" || $setup eq "INF" || $setup >= $setup_below} continue
    lappend candidates [list $setup [get_full_name $inst]]
  }
  set removed 0
  set undone 0
  set shown 0
  foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set inst [get_cells -quiet $name]
    if {![llength $inst]} continue
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set hold [get_property $out slack_min]
    if {$hold eq "" || $hold eq "INF" || $hold < $hold_margin + $guard} continue
    set setup_before [get_property $out slack_max]
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      lappend loads [get_full_name $pin]
    }
    # A buffer that drives a port stays: the port's net keeps its name.
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $out]]]} continue
    if {![llength $loads]} continue
    set master [get_lib_cells -of_objects $inst]
    set db_inst [sta::sta_to_db_inst $inst]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$db_inst getLocation] x y
    remove_buffers $name
    if {[llength [get_cells -quiet $name]]} continue
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [lindex $loads 0]]]
    set worst ""
    set worst_setup ""
    foreach load $loads {
      set pin [get_pins $load]
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} { set worst $slack }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && ($worst_setup eq "" || $slack < $worst_setup)} { set worst_setup $slack }
    }
    if {$worst ne "" && $worst < $hold_margin} {
      set pins {}
      foreach load $loads { lappend pins [get_pins $load] }
      incr undone
      insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_trim_back_$undone -net_name hold_trim_back_net_$undone
      foreach net [get_nets -quiet -of_objects [get_cells hold_trim_back_$undone]] { est::estimate_parasitic_net $net }
      continue
    }
    incr removed
    if {$shown < 10} {
      incr shown
      puts [format "hold trim: %s out, hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" $name $hold $worst \
              $setup_before $worst_setup]
    }
  }
  estimate_parasitics -placement
  puts "hold trim: [llength $candidates] hold buffers under $setup_below ps of setup, $removed taken out, $undone put back"
  return $removed
}
