# Hold ECO designs

`hold.v` has three flops on one buffered clock. `ff_a` drives `ff_b`
directly and also the port `q_near` through a buffer, and `ff_d` samples the
input `d_late`. In `shared.v`, `ff_a` reaches `ff_b` and `ff_e` through one
AND gate whose other input comes from the port `d_slow`.

`flow/block/test/hold_case.tcl` reads a design with the RVT libraries at the
slow and fast corners, places it in an 8.64 um square, reads one of the
constraint files and runs the hold ECO with the block flow's settings (20 ps
hold margin, 15 ps setup margin, BUFx2_ASAP7_75t_R at a cost of 30 ps, 4
rounds). The clock is propagated through its buffer, as after the clock
tree, and the parasitics are those of placement.

| file | design | endpoints under the hold margin |
|---|---|---|
| `under_margin.sdc` | `hold.v` | `ff_b` with ample setup slack, `ff_d` with too little for a buffer |
| `setup_room.sdc` | `hold.v` | `ff_b`, and `ff_d` with room for one buffer |
| `two_rounds.sdc` | `hold.v` | `ff_b`, and `ff_d` needing two buffers and with room for both |
| `hold_met.sdc` | `hold.v` | none |
| `shared_gate.sdc` | `shared.v` | `ff_b` and `ff_e`, whose only pin with setup slack to spare is the AND gate's input from `ff_a` |

The test checks each premise from the slacks before the ECO, so a library or
placement change that moves an endpoint out of its row fails the test rather
than passing it.
