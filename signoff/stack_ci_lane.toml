# lane of stack_ci, hardened by the block flow
name = "stack_ci-$hardened"
kind = "block"
kit = "asap7"
cells = 2400
design = "signoff/designs/stack_ci_lane.json"

[vars]
blocks = "build/flow"
hardened = "lane"
budget = ""

[files]
synth = "$blocks/stack_ci/$hardened/results/asap7/$hardened/hard/1_2_yosys.v"
odb = "$blocks/stack_ci/$hardened/results/asap7/$hardened/hard/6_final.odb"
gds = "$blocks/stack_ci/$hardened/results/asap7/$hardened/hard/6_final.gds"

[[macro]]
name = "fakeram7_64x21"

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
