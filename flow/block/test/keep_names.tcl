# keep_feedthroughs.tcl on tests/cases/keep_feedthroughs, then the floorplan step's buffer removal
set platform $::env(FLOW_HOME)/platforms/asap7
set flow [file normalize [file join [file dirname [info script]] ..]]
set case [file normalize [file join [file dirname [info script]] ../../../tests/cases/keep_feedthroughs]]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $case/names.v
link_design names

source $flow/keep_feedthroughs.tcl
foreach inst [[ord::get_db_block] getInsts] {
  puts "dont_touch [$inst getName] [$inst isDoNotTouch]"
}

remove_buffers
foreach inst [[ord::get_db_block] getInsts] {
  puts "left [$inst getName] [[$inst getMaster] getName]"
}

# A mark that is not a feedthrough's stays when the feedthroughs are freed
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_ft_[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    puts "other [$inst getName]"
    break
  }
}
source $flow/free_feedthroughs.tcl
foreach inst [[ord::get_db_block] getInsts] {
  puts "freed [$inst getName] [$inst isDoNotTouch]"
}
