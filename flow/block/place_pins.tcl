# Fixed pins from the pin file, placed before global placement
if {![info exists ::env(BLOCK_PINS)] || $::env(BLOCK_PINS) eq ""} {
  error "BLOCK_PINS is not set: a hardened block needs its pin file"
}
source $::env(BLOCK_PINS)

# Ports the plan leaves alone (clock, reset, package ports) go on the free
# sites nearest the west edge, where the die top takes package wiring out.
source $::env(BLOCK_FLOW)/sites.tcl
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
set unplaced [lsort -dictionary $unplaced]

# Clock pin nearest the tile centre
# The die top feeds every partition clock from the middle of the die, so a
# centred pin keeps the die-level wire short in every copy, mirrored or not.
set clock_port $::env(BLOCK_CLOCK_PORT)
if {[lsearch -exact $unplaced $clock_port] >= 0} {
  set die [[ord::get_db_block] getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set nearest {}
  foreach site [block_free_sites] {
    lassign $site x y
    lappend nearest [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $x $y]
  }
  if {![llength $nearest]} { error "no free site for clock port $clock_port" }
  lassign [lindex [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $nearest]]] 0] distance x y
  {*}[block_site_pin $clock_port [list $x $y]]
  set unplaced [lsearch -inline -all -not -exact $unplaced $clock_port]
  puts "place_pins: clock port $clock_port at the free site ($x, $y), [expr {$distance / 1000.0}] um from the tile centre"
}

if {[llength $unplaced]} {
  set sites [block_free_sites]
  if {[llength $unplaced] > [llength $sites]} {
    error "[llength $unplaced] ports without a pin in $::env(BLOCK_PINS), but only [llength $sites] free sites"
  }
  foreach port $unplaced site $sites {
    if {$port eq ""} break
    {*}[block_site_pin $port $site]
  }
  puts "place_pins: [llength $unplaced] ports not in the pin file placed on free sites: [lrange $unplaced 0 9]"
}
