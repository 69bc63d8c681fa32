# Hold ECO designs

`hold.v` has three flops on one buffered clock. `ff_a` drives `ff_b`
directly and also the port `q_near` through a buffer, and `ff_d` samples the
input `d_late`. In `shared.v`, `ff_a` reaches `ff_b` and `ff_e` through one
AND gate whose other input comes from the port `d_slow`.

`swap.v` is for the threshold voltage swaps. Its clock buffer is LVT, and
four independent paths end at RVT flops:

| endpoint | path | LVT and SLVT cells on it |
|---|---|---|
| `ff_b/D` | `ff_a` through `u_buf` | `ff_a`, `u_buf` |
| `ff_t/D` | port `d_tight` through `u_tight` | `u_tight` |
| `ff_g/D` | port `d_two` through `u_first` and `u_second` | `u_first` (LVT BUFx2), `u_second` (SLVT HB1xp67) |
| `ff_c/D` | port `d_bond` straight in | `ff_c` itself, an LVT flop |

The output buffers are LVT too and are on no timed path.

`flow/block/test/hold_case.tcl` reads a design with the RVT libraries at the
slow and fast corners, places it in an 8.64 um square, reads one of the
constraint files and runs the hold ECO with the block flow's settings (20 ps
hold margin, 15 ps setup margin, BUFx2_ASAP7_75t_R at a cost of 30 ps, 4
rounds). The clock is propagated through its buffer, as after the clock
tree, and the parasitics are those of placement. For `swap.v` it also reads
the LVT and SLVT buffers and flops at both corners (`HOLD_VT`), and it can run
the swaps alone, as `post_grt.tcl` does (`HOLD_PASS=swaps`), on given
endpoints (`HOLD_ENDPOINTS`) and on global-route parasitics (`HOLD_ROUTE`).
Each cell group in `HOLD_TRIALS` is first timed as RVT on freshly estimated
parasitics and put back, which gives the test its premises.

| file | design | endpoints under the hold margin |
|---|---|---|
| `under_margin.sdc` | `hold.v` | `ff_b` with ample setup slack, `ff_d` with too little for a buffer |
| `setup_room.sdc` | `hold.v` | `ff_b`, and `ff_d` with room for one buffer |
| `two_rounds.sdc` | `hold.v` | `ff_b`, and `ff_d` needing two buffers and with room for both |
| `hold_met.sdc` | `hold.v` | none |
| `shared_gate.sdc` | `shared.v` | `ff_b` and `ff_e`, whose only pin with setup slack to spare is the AND gate's input from `ff_a` |
| `swap_path.sdc` | `swap.v` | `ff_b`, 8 ps under, which takes both `ff_a` and `u_buf` as RVT |
| `swap_setup.sdc` | `swap.v` | `ff_t`, which `u_tight` as RVT would mend at the cost of the setup margin |
| `swap_greedy.sdc` | `swap.v` | `ff_g`, which `u_second` as RVT mends and `u_first` does not, with setup slack for one swap |
| `swap_bond.sdc` | `swap.v` | `ff_c`, whose RVT twin needs more hold time |
| `swap_met.sdc` | `swap.v` | none |

`trim.v` and `trim_none.v` are for the hold trim (`HOLD_PASS=trim`, with the
margin, guard and setup bound in `HOLD_TRIM`, 20 10 100 by default). Their
buffers are named as `repair_timing` names hold buffers. With `trim.sdc`
(320 ps period, 28 ps hold uncertainty and an output delay on each port) the
cases are these, as hold and setup slack at the buffer's output:

| buffers | path | hold, setup (ps) | wanted with 20 10 100 |
|---|---|---|---|
| `hold1` to `hold6` | `ff_a` to `ff_b/D` | 74, 62 | some out, `ff_b/D` left at 20 or more |
| `hold7`, `hold8` | `ff_c` through `hold7` to `hold8` and `q_d`, and to `q_e` | 36, 54 and 36, 83 | `hold7` out, `hold8` kept |
| `hold9` | `ff_f` to `q_g` | 25, 58 | kept, under the margin plus the guard |
| `hold10`, `hold11` | `ff_h` to `q_h`, and on through `u_n` to `q_n` | 64, 30 | `hold10` out, `hold11` kept for its port |
| `hold15` | `ff_h` to `q_m` alone | 46, 61 | kept for its port |
| `hold12`, `hold13` | inverters from `ff_f` to `q_i` | 48, 69 | kept |
| `hold14` | HB4xp67 from `ff_h` to `q_k` | 48, 13 | out, then put back, as `q_k` is under the margin without it |

Either of `hold7` and `hold8` fits with the other taken out, and not both, so
taking the worse setup first decides which one goes. `hold11` and `hold15`
could go without taking their ports under the margin. With a setup bound of
55 ps only `hold7`, `hold10`, `hold11` and `hold14` are candidates. In
`trim_none.v` the chain has names that hold only in the middle or not at all
(`u_hold1`, `xhold2`, `place3`), and `trim_none.sdc` gives it 102 ps of
hold slack and leaves it 13 ps short of setup. `HOLD_PASS=remove` takes out the
buffers of `HOLD_REMOVE` by hand, which gives the premises of the put-back,
port and ordering cases.

The test checks each premise from the slacks before the ECO and from the
trials, so a library or placement change that moves an endpoint out of its
row fails the test rather than passing it. Some windows are narrow. In
`swap_greedy.sdc`, `u_first` alone leaves `ff_g` about 1 ps short of the
margin, and `u_second` alone takes it about 1 ps over.
