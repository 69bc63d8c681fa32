# Buffers at the pins of far port cells, free_feedthroughs.tcl on the placed
# design reach.v of tests/cases/feedthrough_ports
set platform $::env(FLOW_HOME)/platforms/asap7
set flow [file normalize [file join [file dirname [info script]] ..]]
set case [file normalize [file join [file dirname [info script]] ../../../tests/cases/feedthrough_ports]]
foreach lib {INVBUF_RVT_SS_nldm_220122.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz
             SEQ_RVT_SS_nldm_220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_verilog $case/reach.v
link_design reach

initialize_floorplan -die_area {0 0 40 20} -core_area {1.08 1.08 38.92 18.92} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Port pin, then each cell on its net with its origin, in um
set cases {
  {clk 4 18.5 {u_clk 34 18.5}}
  {far_in 4 4 {u_far_in 34 4}}
  {near_in 4 6 {u_near_in 14 6}}
  {diag_in 4 8 {u_diag_in 16 17}}
  {short_in 4 10 {u_short_in 14 18}}
  {flop_in 4 12 {ff_flop 34 12}}
  {gate_in 4 14 {u_gate_in 34 14}}
  {two_in 4 16 {u_two_a 34 16 u_two_b 34 17}}
  {pass_in 4 2 {u_pass 9 2}}
  {pass_out 36 2 {}}
  {far_out 36 4 {u_far_out 6 4}}
  {hb_out 36 6 {u_hb_out 6 6}}
  {diag_out 36 8 {u_diag_out 24 17}}
  {inv_out 36 12 {u_inv_out 6 12}}
  {gate_out 36 14 {u_gate_out 6 14}}
}
foreach entry $cases {
  lassign $entry port x y cells
  place_pin -pin_name $port -layer M7 -location [list $x $y] -pin_size {0.032 0.672}
  foreach {cell cx cy} $cells { place_inst -name $cell -location [list $cx $cy] -status PLACED }
}
place_inst -name u_sink -location {20 10} -status PLACED
detailed_placement

proc dump {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName] }
    }
    puts [format "%s inst %s %s %s %.3f %.3f %s" $stage [$inst getName] [[$inst getMaster] getName] \
            [$inst getPlacementStatus] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $pins]]
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts [format "%s port %s %s %.3f %.3f" $stage [$bterm getName] [[$bterm getNet] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

dump before
source $flow/free_feedthroughs.tcl
dump after
