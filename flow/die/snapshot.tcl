# Picture of a die database: partition outlines and bump pads, and with
# SNAPSHOT_WIRES=1 the die-top signal wires on M8 and M9 as well
# usage: BLOCK_DB=... IMAGE=out.png [SNAPSHOT_WIRES=1] QT_QPA_PLATFORM=offscreen openroad -no_init snapshot.tcl
read_db $::env(BLOCK_DB)
set wires [expr {[info exists ::env(SNAPSHOT_WIRES)] && $::env(SNAPSHOT_WIRES) eq "1"}]
set controls [list \
  {gui::set_display_controls {Layers/*} visible false} \
  {gui::set_display_controls {Layers/Pad} visible true}]
if {$wires} {
  lappend controls \
    {gui::set_display_controls {Layers/M8} visible true} \
    {gui::set_display_controls {Layers/M9} visible true} \
    {gui::set_display_controls {Nets/Signal} visible true} \
    {gui::set_display_controls {Nets/Power} visible false} \
    {gui::set_display_controls {Nets/Ground} visible false} \
    {gui::set_display_controls {Nets/Clock} visible true}
} else {
  lappend controls {gui::set_display_controls {Nets/Signal} visible false}
}
gui::show [join [concat $controls [list gui::fit [list save_image -width 900 $::env(IMAGE)] exit]] "; "] false
