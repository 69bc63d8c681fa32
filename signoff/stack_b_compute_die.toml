# compute die top of stack_b, with its partitions as hardened blocks
name = "stack_b_die-compute-$run"
kind = "block"
kit = "asap7"
cells = 0
# The design file reads a copy of lsu.sv with five lanes as its default, and
# the drop runs' also copies of lane.sv and bank.sv with check bits, which the
# sign-off targets of make write first (build/signoff/stack_b-rtl, drop-rtl).
design = "signoff/designs/stack_b_${run}_compute_die.json"
# feed points at both ends of every M9 strap, from flow/die/strap_sources.py
include = ["$inputs/power_sources.toml"]

[vars]
run = "planner"
folder = "build/stack/stack_b/run"
inputs = "build/dietop/stack_b-$run/compute"
blocks = "$folder/blocks/stack_b"
reports = "build/signoff"
odb = "$folder/die/compute/2_route.odb"
bump_lef = "flow/common/d2d_bump.lef"

[files]
synth = "$folder/plan/verilog/compute_die.v"
odb = "$odb"
gds = "$inputs/compute_die.gds"

[[macro]]
name = "fakeram7_256x32"

# The SRAM wrapper names this one in a branch that stack B leaves out, and a
# partition's model is its RTL.
[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "lsu"
lef = "$blocks/lsu/results/asap7/lsu/hard/lsu.lef"
gds = "$blocks/lsu/results/asap7/lsu/hard/6_final.gds"
lib = { slow = "$blocks/lsu/results/asap7/lsu/hard/lsu_slow.lib", typical = "$inputs/lsu_typical.lib", fast = "$blocks/lsu/results/asap7/lsu/hard/lsu_fast.lib" }
report = "$reports/stack_b-$run-lsu/report.json"

[[macro]]
name = "lane_ft"
lef = "$blocks/lane_ft/results/asap7/lane_ft/hard/lane_ft.lef"
gds = "$blocks/lane_ft/results/asap7/lane_ft/hard/6_final.gds"
lib = { slow = "$blocks/lane_ft/results/asap7/lane_ft/hard/lane_ft_slow.lib", typical = "$inputs/lane_ft_typical.lib", fast = "$blocks/lane_ft/results/asap7/lane_ft/hard/lane_ft_fast.lib" }
report = "$reports/stack_b-$run-lane_ft/report.json"

# The bond pad is metal only. Its layout is drawn from its LEF pin when the
# die top is streamed, and its Liberty and model are a bare pin.
[[macro]]
name = "d2d_bump"
lef = "$bump_lef"
gds = "$inputs/d2d_bump.gds"
lib = { slow = "flow/common/d2d_bump.lib", typical = "flow/common/d2d_bump.lib", fast = "flow/common/d2d_bump.lib" }
model = ["flow/common/d2d_bump.v"]

# The partitions' registers are inside their Liberty views, so their clock
# arrival comes from flat STA of the same die.
[[mode]]
name = "func"
sdc = ["flow/die/die.sdc"]
vars = { DIE_BUDGET = "$folder/sta/compute/budget.tcl", DIE_CLOCK_PORT = "clk_core", DIE_FEEDS = "clk_mem d2d_clk_mem rst_mem_n d2d_rst_mem_n", DIE_ARRIVAL = "slow $folder/sta/compute/slow/clock_arrival.tsv typical $inputs/sta/clock_arrival.tsv fast $folder/sta/compute/fast/clock_arrival.tsv" }

[timing]
max_slew_ns = 0.12
max_fanout = 32

[[timing.clock]]
name = "*"
period_ns = 1.25
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_ns = [0.02, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[routing]
top_layer = "M9"
top_supply_layer = "M9"

# The die top's reset goes straight to every partition, which releases it
# through its own reset_sync pair. That pair lies inside the partitions'
# views, where the reset scheme cannot see it.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
reason = "die reset, released inside each partition by its reset_sync pair, which the partition's own sign-off checks. Inside each partition its assertion reaches the SRAM inputs only through flops cleared at a clock edge"
