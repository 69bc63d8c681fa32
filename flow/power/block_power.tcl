# Power of one hardened master at one corner, vectorless and from each copy's SAIF
set platform $::env(PLATFORM_DIR)
set corner $::env(POWER_CORNER)
set out $::env(POWER_OUT)
file mkdir $out

# Libraries
set flavour [dict get {typical TT slow SS fast FF} $corner]
foreach vt {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${flavour}_*.lib*]] {
    if {[string match *FAKE* $lib]} continue
    read_liberty $lib
  }
}
foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/fakeram7_*.lib]] { read_liberty $lib }

# Design
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# Vectorless, as in the drop analysis
set_power_activity -input -activity $::env(POWER_ACTIVITY) -duty 0.5
report_power -format json -digits 6 > $out/vectorless.json
unset_power_activity -input

# Each copy from its own SAIF, one folder a traffic window. The cell pins of
# the copy before are cleared first, so that each annotation report counts its
# own copy. The block's ports stay set, but every SAIF sets them again.
set cell_pins [get_pins -hierarchical *]
foreach {window instance scope saif} $::env(POWER_SAIFS) {
  file mkdir $out/$window
  unset_power_activity -pins $cell_pins
  read_saif -scope $scope $saif
  report_activity_annotation > $out/$window/$instance.annotation.txt
  report_power -format json -digits 6 > $out/$window/$instance.json
}
