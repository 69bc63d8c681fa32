# Die-top signal routing on M8 and M9
set pass_limit [expr {[info exists ::env(DIE_DROUTE_END_ITER)] ? $::env(DIE_DROUTE_END_ITER) : ""}]
if {$pass_limit ne "" && (![string is integer -strict $pass_limit] || $pass_limit < 1)} {
  error "DIE_DROUTE_END_ITER must be a whole number of passes, not '$pass_limit'"
}
set platform $::env(PLATFORM_DIR)
set out $::env(DIE_OUT)
read_db $out/1_floorplan.odb

# Die clock rule
# Each die clock is one unbuffered net from its entry to every partition, so
# it runs wide on M8 and M9 to keep its resistance and the ramp at each clock
# root low. The width stays under 500 nm, because a wider wire takes 500 nm
# spacing beside any shape it runs along for 1.8 um, and it must pass between
# the pads of a column gap with the rule spacing and half a track to spare.
package require json
set handle [open $::env(DIE_BUMPPLAN)]
set bumpplan [json::json2dict [read $handle]]
close $handle
set clock_width [expr {[info exists ::env(DIE_CLOCK_WIDTH_NM)] ? $::env(DIE_CLOCK_WIDTH_NM) : 440}]
set clock_spacing 80
set block [ord::get_db_block]
set bump_master [[ord::get_db] findMaster [dict get $bumpplan bump_cell]]
set pad_size [$bump_master getWidth]
set column_gap [expr {[dict get $bumpplan pitch_nm] - $pad_size}]
if {$clock_width >= 500 || $clock_width + 2 * $clock_spacing + 80 > $column_gap} {
  error "die clock width $clock_width nm does not fit a $column_gap nm column gap"
}
set width_um [expr {$clock_width / 1000.0}]
set spacing_um [expr {$clock_spacing / 1000.0}]
create_ndr -name DIE_CLOCK -width [list M8 $width_um M9 $width_um] -spacing [list M8 $spacing_um M9 $spacing_um]

set clock_names {}
set clock_pins {}
dict for {die_name clock} [dict get $bumpplan timing clocks] {
  lappend clock_names [dict get $clock name]
  lappend clock_pins [dict get $clock port]
}
set clock_nets {}
foreach net [$block getNets] {
  set is_clock 0
  foreach bterm [$net getBTerms] { if {[$bterm getName] in $clock_names} { set is_clock 1 } }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $bump_master} continue
    if {[[$iterm getMTerm] getName] in $clock_pins} { set is_clock 1 }
  }
  if {$is_clock} { lappend clock_nets [$net getName] }
}
if {![llength $clock_nets]} { error "no die clock net found" }
foreach name $clock_nets {
  assign_ndr -ndr DIE_CLOCK -net $name
  puts "die top: clock net $name on M8 and M9 at $clock_width nm, $clock_spacing nm spacing"
}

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
# A run may stop the router after a given number of passes; its markers are
# then counted in route.summary like any others.
if {$pass_limit ne ""} { lappend options -droute_end_iter $pass_limit }
detailed_route {*}$options

# Antenna check of the die-top wires
# The partitions' abstracts carry no antenna figures, so only the die-top
# nets and pad pins are judged here.
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
if {![string is integer -strict $antenna_nets]} { error "check_antennas returned $antenna_nets" }

# The pad master was a BLOCK only for the routers (floorplan.tcl). The routed
# database keeps the class of the committed LEF, so that no reader takes the
# pads for macros that overlap the partitions.
$bump_master setType COVER_BUMP
write_db $out/2_route.odb

# Route summary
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
