package ifneeded d2d 1.2 [list source [file join $dir d2d.tcl]]
