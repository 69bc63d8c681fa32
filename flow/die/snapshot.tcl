# Picture of a die database: partition outlines and bump pads
# usage: BLOCK_DB=... IMAGE=out.png QT_QPA_PLATFORM=offscreen openroad -no_init snapshot.tcl
read_db $::env(BLOCK_DB)
gui::show [join [list \
  {gui::set_display_controls {Layers/*} visible false} \
  {gui::set_display_controls {Layers/Pad} visible true} \
  {gui::set_display_controls {Nets/Signal} visible false} \
  gui::fit \
  [list save_image -width 900 $::env(IMAGE)] \
  exit] "; "] false
