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

`reach.v` is for the buffers at the pins of far port cells.
`flow/block/test/port_reach.tcl` places it in a 40 by 20 um floorplan, each
port an M7 area pin and each cell at a set distance from it, and runs
`free_feedthroughs.tcl` with `PORT_BUFFER_REACH_UM` as given and
`BLOCK_CLOCK_PORT=clk`. Distances are Manhattan, from the cell's origin to the
centre of the pin.

| port | cell on its net | distance (um) | buffer at the pin, reach 20 | reach 28 |
|---|---|---|---|---|
| `far_in`, `far_out` | BUFx2 | 30 | yes | yes |
| `hb_out` | HB1xp67, a buffer | 30 | yes | yes |
| `pass_out` | `u_pass`, a pass-through buffer beside `pass_in` | 27 | yes | no |
| `diag_in`, `diag_out` | BUFx2, 12 um across and 9 um up | 21 (15 straight) | yes | no |
| `near_in`, `short_in`, `pass_in` | BUFx2 | 10, 18 and 5 | no | no |
| `clk` | the clock buffer | 30 | no | no |
| `flop_in`, `gate_in`, `gate_out`, `inv_out` | a flop, AND gates and an inverter | 30 | no | no |
| `two_in` | two BUFx2 | 30 | no | no |
