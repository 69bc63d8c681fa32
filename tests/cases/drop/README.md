# Netlist drop cases

These cases feed `flow/stack/kept_signals.py`, the check that a replay after the netlist drop keeps every earlier bump and pin. Each stage holds a plan folder with one bump map per die and a pins folder with one pin file per master.

| folder | content |
|---|---|
| `before/plan/bumpmaps/` | `compute.bmap` and `memory.bmap` of two lane links, 12 signal bumps and 8 supply sites on each die |
| `before/pins/` | `lane.pins.tcl` and `bank.pins.tcl`, 6 pins each |
| `after/plan/bumpmaps/` | the same bump maps with the check bits added, 24 signal bumps on each die |
| `after/pins/` | the same pin files with the check bits added, 12 pins each |

The field is 8 by 4 sites on a 2.88 um pitch with the stack supply pattern (VDD at (0, 0) and (0, 3), VSS at (2, 1) and (2, 2), period 4 by 4). Lane 0 takes columns 0 to 3 and lane 1, which is mirrored in y, columns 4 to 7. Each lane link carries `rd_data[0:1]`, `wr_data[0:1]`, `lane_ready` and `bank_ready` before the drop, and the drop adds three check bits to each word (`rd_data[2:4]` and `wr_data[2:4]`). The memory die is the compute die mirrored in x, and each pin lies on the M7 track 16 nm west of its bump centre in the master frame.

Every kept signal is unchanged in `after`, so the pair gives 36 kept entries (24 bumps and 12 pins), 36 added and none moved or removed. The after pin files list their pins in another order and write `lane_ready` in braces, and neither may count as a change.

The test `tests/drop/test_kept_signals.py` makes every other variant from a copy of `after` by a one-line edit or a deleted file, and keeps the edit next to the outcome it expects.
