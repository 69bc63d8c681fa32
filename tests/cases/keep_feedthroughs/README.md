# Feedthrough buffer names

`names.v` puts eight buffers between pairs of inverters, so that buffer
removal can take any of them. Three are named as feedthrough buffers
(`u_ft_0`, `u_ft_1`, `u_ft_12`), and the others come close to the name
(`u_ftx`, `u_ft_a`, `u_ft_1a`, `u_ft_`, `xu_ft_2`). One more `u_ft_3` sits
inside a submodule, so after linking it is named `u_sub/u_ft_3` and is no
wrapper feedthrough. `flow/block/test/keep_names.tcl` reads it with the
RVT buffer library at the slow corner.
