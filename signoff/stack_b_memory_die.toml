# memory die top of stack_b, with its partitions as hardened blocks
name = "stack_b_die-memory-$run"
kind = "block"
kit = "asap7"
cells = 0
# The drop runs' design files read copies of lane.sv and bank.sv with check
# bits as their default, which make writes first (build/signoff/drop-rtl).
design = "signoff/designs/stack_b_${run}_memory_die.json"
# feed points at both ends of every M9 strap, from flow/die/strap_sources.py
include = ["$inputs/power_sources.toml"]

[vars]
run = "planner"
folder = "build/stack/stack_b/run"
inputs = "build/dietop/stack_b-$run/memory"
blocks = "$folder/blocks/stack_b"
reports = "build/signoff"
odb = "$folder/die/memory/2_route.odb"
bump_lef = "flow/common/d2d_bump.lef"

[files]
synth = "$folder/plan/verilog/memory_die.v"
odb = "$odb"
gds = "$inputs/memory_die.gds"

[[macro]]
name = "fakeram7_256x32"

# The SRAM wrapper names this one in a branch that stack B leaves out, and a
# partition's model is its RTL.
[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "bank"
lef = "$blocks/bank/results/asap7/bank/hard/bank.lef"
gds = "$blocks/bank/results/asap7/bank/hard/6_final.gds"
lib = { slow = "$blocks/bank/results/asap7/bank/hard/bank_slow.lib", typical = "$inputs/bank_typical.lib", fast = "$blocks/bank/results/asap7/bank/hard/bank_fast.lib" }
report = "$reports/stack_b-$run-bank/report.json"

# The bond pad is metal only. Its layout is drawn from its LEF pin when the
# die top is streamed, and its Liberty and model are a bare pin.
[[macro]]
name = "d2d_bump"
lef = "$bump_lef"
gds = "$inputs/d2d_bump.gds"
lib = { slow = "flow/common/d2d_bump.lib", typical = "flow/common/d2d_bump.lib", fast = "flow/common/d2d_bump.lib" }
model = ["flow/common/d2d_bump.v"]

# The partitions' registers are inside their Liberty views, so their clock
# arrival comes from flat STA of the same die. The clock and reset come from
# the compute die over the bond.
[[mode]]
name = "func"
sdc = ["flow/die/die.sdc"]
vars = { DIE_BUDGET = "$folder/sta/memory/budget.tcl", DIE_CLOCK_PORT = "d2d_clk_mem", DIE_FEEDS = "", DIE_ARRIVAL = "slow $folder/sta/memory/slow/clock_arrival.tsv typical $inputs/sta/clock_arrival.tsv fast $folder/sta/memory/fast/clock_arrival.tsv" }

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
from = ["d2d_rst_mem_n"]
reason = "die reset from the compute die, released inside each bank by its reset_sync pair, which the bank's own sign-off checks. Inside each bank its assertion reaches the SRAM inputs only through flops cleared at a clock edge"
