# Structural netlist of a routed die top
read_db $::env(DIE_ODB)
write_verilog $::env(DIE_VERILOG)
