# lane of stack_a, hardened by the block flow
name = "stack_a-$hardened"
kind = "block"
kit = "asap7"
cells = 23400
# The drop runs' design files read a copy of lane.sv with check bits as its
# default, which make writes to build/signoff/drop-rtl.
design = "signoff/designs/$rtl.json"

[vars]
blocks = "build/flow"
hardened = "lane"
rtl = "stack_a_lane"
budget = ""

[files]
synth = "$blocks/stack_a/$hardened/results/asap7/$hardened/hard/1_2_yosys.v"
odb = "$blocks/stack_a/$hardened/results/asap7/$hardened/hard/6_final.odb"
gds = "$blocks/stack_a/$hardened/results/asap7/$hardened/hard/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["flow/block/block.sdc"]
vars = { BLOCK_CLOCK = "clk_core", BLOCK_CLOCK_PORT = "clk", BLOCK_PERIOD_PS = "1250", BLOCK_BUDGET = "$budget" }

[timing]
max_slew_ns = 0.12
max_fanout = 32

[[timing.clock]]
name = "*"
period_ns = 1.25
uncertainty_ns = [0.01, 0.02]

# Port budgets come from the planner, so the bar is only the smallest outside
# delay any transfer split leaves (70 ps). A bond input's minimum is the hold
# margin less its hold share, so it can reach the 20 ps margin.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# The block's reset is asynchronous at its pin, and its budget takes the hold
# check off it, because it reaches only the clears of its reset_sync pair.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "partition reset, released through the reset_sync pair that block.sdc checks. Its assertion reaches the SRAM inputs only through flops cleared at a clock edge by clear_n, a flop that samples the pair's output"

# A lane wrapper ties every channel input that some copy leaves unused to a
# tie-low output beside it.
[[allow]]
what = "constant_output"
names = ["*_tie"]
reason = "tie-low outputs of the feedthrough channels, joined at the die top to unused channel inputs"
