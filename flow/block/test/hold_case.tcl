# Hold ECO on a small placed design of tests/cases/hold_eco
# usage: HOLD_DESIGN=hold HOLD_SDC=case.sdc openroad -exit -no_init hold_case.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set flow [file normalize [file join [file dirname [info script]] ..]]
set case [file normalize [file join [file dirname [info script]] ../../../tests/cases/hold_eco]]

# Libraries at the block flow's two corners. HOLD_VT adds LVT and SLVT
# buffers and flops, which is all the swap design has of those flavours.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [list INVBUF_RVT_${tag}_nldm_220122.lib.gz SIMPLE_RVT_${tag}_nldm_211120.lib.gz \
                 SEQ_RVT_${tag}_nldm_220123.lib] {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
  }
  foreach vt [expr {[info exists ::env(HOLD_VT)] ? $::env(HOLD_VT) : ""}] {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_verilog $case/$::env(HOLD_DESIGN).v
link_design $::env(HOLD_DESIGN)

# Placement in rows of five, legalized
initialize_floorplan -die_area {0 0 8.64 8.64} -core_area {1.08 1.08 7.56 7.56} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set index 0
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]] {
  place_inst -name $inst -location [list [expr {1.5 + 1.2 * ($index % 5)}] [expr {2.2 + 1.08 * ($index / 5)}]] \
    -status PLACED
  incr index
}
detailed_placement
source $platform/setRC.tcl
read_sdc $::env(HOLD_SDC)
# HOLD_ROUTE times the design on global routes, as after global routing
set parasitics -placement
if {[info exists ::env(HOLD_ROUTE)]} {
  set_routing_layers -signal M2-M7 -clock M2-M7
  global_route
  set parasitics -global_routing
}
estimate_parasitics $parasitics

proc slacks {stage} {
  foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]] {
    set pin [get_pins -quiet $inst/D]
    if {[llength $pin]} {
      puts "$stage slack $inst/D [get_property $pin slack_min] [get_property $pin slack_max]"
    }
  }
  foreach port [lsort [lmap port [get_ports -quiet q_*] {get_name $port}]] {
    set port [get_ports $port]
    puts "$stage slack [get_name $port] [get_property $port slack_min] [get_property $port slack_max]"
  }
}

proc dump {stage} {
  slacks $stage
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName] }
    }
    puts "$stage inst [$inst getName] [[$inst getMaster] getName] [join $pins]"
    lassign [$inst getLocation] x y
    puts [format "%s at %s %.3f %.3f" $stage [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set out [get_pins -quiet [$inst getName]/Y]
    if {[llength $out]} {
      puts "$stage output [$inst getName] [get_property $out slack_min] [get_property $out slack_max]"
    }
  }
  foreach bterm [$block getBTerms] {
    puts "$stage port [$bterm getName] [[$bterm getNet] getName]"
  }
}

# Worst setup slack through the pins of a cell, clock pins aside
proc cell_setup {cell} {
  set worst INF
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

# Each group of HOLD_TRIALS (cells joined by +) as RVT, timed on fresh
# parasitics and put back, for the premises of a case
foreach group [expr {[info exists ::env(HOLD_TRIALS)] ? $::env(HOLD_TRIALS) : ""}] {
  set undo {}
  foreach name [split $group +] {
    set cell [get_cells $name]
    set master [get_lib_cells -of_objects $cell]
    lappend undo $cell $master
    replace_cell $cell [lindex [get_lib_cells */[regsub {_ASAP7_75t_S?L$} [get_name $master] _ASAP7_75t_R]] 0]
  }
  estimate_parasitics $parasitics
  slacks trial:$group
  foreach name [split $group +] { puts "trial:$group setup $name [cell_setup [get_cells $name]]" }
  foreach {cell master} $undo { replace_cell $cell $master }
  estimate_parasitics $parasitics
}
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]] {
  puts "before setup $inst [cell_setup [get_cells $inst]]"
}

dump before
source $flow/hold_eco.tcl
# The flow's settings (block config.mk), with the buffers and the swaps after
# them as after the clock tree, the swaps alone as after global routing, or
# the hold trim with the margin, guard and setup bound of HOLD_TRIM.
# HOLD_PASS=remove takes out the buffers of HOLD_REMOVE by hand, for the
# premises of a trim case.
set pass [expr {[info exists ::env(HOLD_PASS)] ? $::env(HOLD_PASS) : ""}]
if {$pass eq "swaps"} {
  puts "swaps [d2d_hold_eco_swaps 20 15 [expr {[info exists ::env(HOLD_ENDPOINTS)] ? $::env(HOLD_ENDPOINTS) : ""}]]"
} elseif {$pass eq "remove"} {
  foreach name $::env(HOLD_REMOVE) { remove_buffers $name }
  estimate_parasitics $parasitics
} elseif {$pass eq "trim"} {
  puts "trimmed [d2d_hold_trim {*}[expr {[info exists ::env(HOLD_TRIM)] ? $::env(HOLD_TRIM) : {20 10 100}}]]"
} else {
  puts "buffers [d2d_hold_eco 20 15 BUFx2_ASAP7_75t_R 30 4]"
}

# The timing as the ECO left it, then on parasitics estimated afresh
slacks left
estimate_parasitics $parasitics
dump after
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]] {
  puts "after setup $inst [cell_setup [get_cells $inst]]"
}
