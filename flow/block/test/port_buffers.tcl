# Port buffers of free_feedthroughs.tcl on the placed design of tests/cases/feedthrough_ports
set platform $::env(FLOW_HOME)/platforms/asap7
set flow [file normalize [file join [file dirname [info script]] ..]]
set case [file normalize [file join [file dirname [info script]] ../../../tests/cases/feedthrough_ports]]
foreach vt {RVT LVT} { read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_verilog $case/ports.v
link_design ports
source $flow/keep_feedthroughs.tcl

initialize_floorplan -die_area {0 0 10.8 12.15} -core_area {1.08 1.08 9.72 11.07} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# One case a row, inputs on the left and outputs on the right, as area pins
# on M7 like the grid pins of a block
set rows {
  {a_in a_y {u_ft_0 u_a_out}}
  {b_a b_out {u_b_in u_ft_1}}
  {c_a c_out {u_c_in u_ft_2 output7}}
  {d_in d_y {u_ft_3 u_d_out u_d_side}}
  {e_in e_out {u_ft_5a}}
  {f_in f_out {u_ft_14}}
  {g_in g_out {u_ft_20}}
}
set y 1.89
foreach row $rows {
  lassign $row input output cells
  place_pin -pin_name $input -layer M7 -location [list 2.16 $y] -pin_size {0.032 0.672}
  place_pin -pin_name $output -layer M7 -location [list 8.64 $y] -pin_size {0.032 0.672}
  set x 3.5
  foreach cell $cells {
    place_inst -name $cell -location [list $x $y] -status PLACED
    set x [expr {$x + 1.5}]
  }
  set y [expr {$y + 1.35}]
}
place_pin -pin_name d_side -layer M7 -location {8.64 6.48} -pin_size {0.032 0.672}
detailed_placement

proc dump {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName] }
    }
    puts [format "%s inst %s %s %s %d %.3f %.3f %s" $stage [$inst getName] [[$inst getMaster] getName] \
            [$inst getPlacementStatus] [$inst isDoNotTouch] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [join $pins]]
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
