# DEF of a routed die top, for streaming
read_db $::env(DIE_ODB)
write_def $::env(DIE_DEF)
