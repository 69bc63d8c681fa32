# Feedthrough port buffers

`ports.v` has one case a row, each between an input port on the left and an
output port on the right. `flow/block/test/port_buffers.tcl` reads it with
the RVT and LVT buffer libraries at the slow corner, marks the `u_ft_N`
buffers with `keep_feedthroughs.tcl`, places every port as an M7 area pin and
every cell in its row of a 10.8 by 12.15 um floorplan, and then runs
`free_feedthroughs.tcl` as after global placement.

| row | ports | cells | port buffers wanted | feedthrough buffer after the step |
|---|---|---|---|---|
| a | `a_in`, `a_y` | `a_in` straight on `u_ft_0/A`, an inverter to `a_y` | `a_in` | `u_ft_0` kept |
| b | `b_a`, `b_out` | an inverter, then `u_ft_1/Y` straight on `b_out` | `b_out` | `u_ft_1` kept |
| c | `c_a`, `c_out` | an inverter, `u_ft_2`, then the repair-style buffer `output7` before `c_out` | none | `u_ft_2` kept |
| d | `d_in`, `d_y`, `d_side` | `d_in` on `u_ft_3/A` and on the inverter `u_d_side` | none | `u_ft_3` kept |
| e | `e_in`, `e_out` | `u_ft_5a`, a buffer whose name is close to `u_ft_N`, between the two ports | none | `u_ft_5a` kept |
| f | `f_in`, `f_out` | `u_ft_14` between the two ports, as in a feedthrough wrapper | `f_in` and `f_out` | `u_ft_14` removed |
| g | `g_in`, `g_out` | `u_ft_20`, a second such pass-through | `g_in` and `g_out` | `u_ft_20` removed |

`u_ft_14` and `u_ft_20` get a port buffer on both pins, so they are the
feedthrough buffers that come out. Rows f and g then run from the input port
through its port buffer, one net and the second port buffer to the output
port, and the step reports two feedthrough buffers removed. Two are needed
because `remove_buffers` given several instances as one list finds none of
them and removes every buffer of the design.
