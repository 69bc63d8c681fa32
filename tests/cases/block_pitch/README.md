# Blank block at a 2880 nm pitch

`blank.v` is a partition with ports and no logic. `flow/block/test/blank_block.tcl`
floorplans it on a 46080 nm tile (the CI tile at 2880 nm, four supply periods)
and draws the M7 supply strap pins that the block flow gives a lane at that
pitch (VDD 896 to 1312 nm and VSS 6656 to 7072 nm in every 11520 nm period),
where the M7 track nearest a bump centre lies 16 nm west of it.
It has no SRAM, so `none.macros` lists no slot.
