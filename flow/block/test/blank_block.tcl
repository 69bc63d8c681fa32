# Blank block on a 2880 nm lattice with a lane's M7 supply straps at that pitch
set case [file normalize [file join [file dirname [info script]] ../../../tests/cases/block_pitch]]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $case/blank.v
link_design blank

initialize_floorplan -die_area {0 0 46.08 46.08} -core_area {0.54 0.54 45.54 45.54} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach {name type west} {VDD POWER 896 VSS GROUND 6656} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  for {set x $west} {$x < 46080} {incr x 11520} {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m7 $x 531 [expr {$x + 416}] [expr {46080 - 651}]
    $bpin setPlacementStatus FIRM
  }
}
write_db $::env(BLOCK_OUT)
