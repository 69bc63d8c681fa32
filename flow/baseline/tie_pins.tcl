# Baseline tie pins beside their channel inputs

# A tie output goes on the M7 track two pitches east of its channel input, so
# the die top can join the two with a short M8 jumper in copies that leave the
# input open. West of the pin lies the supply strap of a supply column. The
# stock IO placement step places the channel pins again after the skip-IO
# placement, so this runs once more before global placement.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(.+)_tie(\[[0-9]+\])?$} $name -> bus bit]} continue
  set channel [$block findBTerm $bus$bit]
  if {$channel eq "NULL"} { error "tie port $name has no channel port $bus$bit" }
  set box [$channel getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0 + 0.128}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size {0.032 0.48}
}
