# Die-top signal routing on M8 and M9
set platform $::env(PLATFORM_DIR)
set out $::env(DIE_OUT)
read_db $out/1_floorplan.odb

# Global route
# M7 is reachable only inside partition pins, because every abstract blocks
# M1 to M7 over its whole tile.
set_routing_layers -signal M7-M9
set_global_routing_layer_adjustment M7 0.5
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt \
  -allow_congestion -verbose
write_db $out/2_1_groute.odb

# Detailed route
set seed [expr {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne "" ? $::env(OR_SEED) : 0}]
set options [list -output_drc $out/drc.rpt -verbose 1]
if {$seed} { lappend options -or_seed $seed }
detailed_route {*}$options

write_db $out/2_route.odb

# Antenna check of the die-top wires
# The partitions' abstracts carry no antenna figures, so only the die-top
# nets and pad pins are judged here.
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
if {![string is integer -strict $antenna_nets]} { error "check_antennas returned $antenna_nets" }

# Route summary
set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr open; puts "unrouted net [$net getName]" }
}
set violations 0
if {[file exists $out/drc.rpt]} {
  set handle [open $out/drc.rpt]
  while {[gets $handle line] >= 0} { if {[string match "violation type:*" $line]} { incr violations } }
  close $handle
}
set summary [open $out/route.summary w]
puts $summary "unrouted_nets $open"
puts $summary "drc_violations $violations"
puts $summary "antenna_violations $antenna_nets"
close $summary
puts "die top route: $open unrouted nets, $violations DRC violations, $antenna_nets antenna violations"
