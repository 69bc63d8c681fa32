# Placed cells of a routed block, one line each: name, master, x, y (um of
# the lower-left corner). Taps, fillers and decaps are left out.
#   ODB=.../6_final.odb OUT=cells.txt openroad -no_init -exit flow/sta/dump_cells.tcl
read_db $::env(ODB)
set f [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set m [[$inst getMaster] getName]
  if {[string match "TAP*" $m] || [string match "FILL*" $m] || [string match "DECAP*" $m]} continue
  set bb [$inst getBBox]
  puts $f "[$inst getName] $m [expr {[$bb xMin] / 1000.0}] [expr {[$bb yMin] / 1000.0}]"
}
close $f
