# Tests of the kept-signal check

`test_kept_signals.py` runs `flow/stack/kept_signals.py` on the cases of `tests/cases/drop` and on variants that the test makes from a copy of their `after` folder. `make drop-test` runs it with pytest in `$(BUILD)/droptests`. A missing script fails every test.

| test | behaviour |
|---|---|
| `test_check_bits_added_every_signal_kept` | the drop as planned exits 0 with 36 kept, 0 moved, 36 added and 0 removed, and lists every added check bit |
| `test_out_file_holds_the_count` | `--out` writes the closing count to the file |
| `test_edit_moves_nothing` | a renamed bump instance or a changed comment moves nothing |
| `test_kept_entry_moved` | a pin one M7 track over, on M8 or of another size, and a bump one pitch or 1 nm over or of another cell, each exit 1 with one `moved` line and the count |
| `test_supply_site_changed` | a supply site with another net, at another place or dropped exits 1 with a `moved bump compute VDD` or `VSS` line |
| `test_file_missing_after` | a pin file or bump map missing after the drop moves every entry it held, and a line says the file is missing |
| `test_entry_removed` | a bump or pin dropped from after is removed and exits 0 |
| `test_unreadable_line` | an unparsed pin or bump map line on either side, a duplicate pin and a duplicate bump net exit 2 with one `kept_signals: error:` line naming the file and line |
| `test_unreadable_folder` | a missing folder and a folder with no bump map or no pin file exit 2 with one error line naming the folder |

## Readings

The closing count puts every key in exactly one class, so a moved entry is not also counted as kept. Supply sites are never counted as kept, and a changed supply site adds at least one to the moved count. A bump map missing after the drop counts its supply sites among its entries, one moved entry each. A duplicate is reported at its second line. Signal bumps of the cases carry the same name as port and net, as the planner writes them, so the tests do not depend on which of the two fields is read.
