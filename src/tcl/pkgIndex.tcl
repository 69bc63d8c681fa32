package ifneeded d2d 1.3 [list source [file join $dir d2d.tcl]]
