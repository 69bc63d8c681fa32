# Hold ECO on a small placed design of tests/cases/hold_eco
# usage: HOLD_DESIGN=hold HOLD_SDC=case.sdc openroad -exit -no_init hold_case.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set flow [file normalize [file join [file dirname [info script]] ..]]
set case [file normalize [file join [file dirname [info script]] ../../../tests/cases/hold_eco]]

# Libraries at the block flow's two corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [list INVBUF_RVT_${tag}_nldm_220122.lib.gz SIMPLE_RVT_${tag}_nldm_211120.lib.gz \
                 SEQ_RVT_${tag}_nldm_220123.lib] {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $case/$::env(HOLD_DESIGN).v
link_design $::env(HOLD_DESIGN)

# Placement in two rows, legalized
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
estimate_parasitics -placement

proc dump {stage} {
  foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]] {
    set pin [get_pins -quiet $inst/D]
    if {[llength $pin]} {
      puts "$stage slack $inst/D [get_property $pin slack_min] [get_property $pin slack_max]"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName] }
    }
    puts "$stage inst [$inst getName] [[$inst getMaster] getName] [join $pins]"
  }
}

dump before
source $flow/hold_eco.tcl
# The flow's settings (block config.mk)
puts "buffers [d2d_hold_eco 20 15 BUFx2_ASAP7_75t_R 30 4]"
dump after
