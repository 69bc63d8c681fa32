# Block flow settings of stack B

CLOCK_PERIOD_PS = 1250
BLOCK_CORE_MARGIN_UM = 0.54
STACK_RTL = $(addprefix $(CURDIR)/tests/cases/stack/rtl/, \
  stack_pkg.sv reset_sync.sv fifo.sv secded.sv sram_1rw.sv ram_queue.sv lane.sv bank.sv lsu.sv)
STACK_MASTERS = lsu lane bank

# The netlist drop sets CHECK_BITS=1 on every lane link (make drop-a, drop-b).
CHECK_BITS ?= 0

lsu_PARAMS = NUM_LANES 5 REDUCED 0
lsu_TILE_UM = 92.16 71.68
lsu_SRAMS = fakeram7_256x32
lsu_MACROS = tests/cases/stack_b/lsu.macros
lsu_CLOCK = clk_core
lsu_CLOCK_PORT = clk
lsu_VDD_COLUMN = 0
lsu_VSS_COLUMN = 2

# The lane's multiply stage is mapped by ABC's delay script, because the
# area script left it 230 ps short after placement.
lane_PARAMS = REDUCED 0 CHECK_BITS $(CHECK_BITS)
# Repair removes no buffer in the lane, so its wrapper's feedthrough
# buffers stay once they are freed after global placement.
lane_FLOW_VARS = ABC_AREA=1 SKIP_BUFFER_REMOVAL=1
lane_TILE_UM = 71.68 71.68
lane_SRAMS = fakeram7_256x32
lane_MACROS = tests/cases/stack_b/lane.macros
lane_CLOCK = clk_core
lane_CLOCK_PORT = clk
lane_VDD_COLUMN = 0
lane_VSS_COLUMN = 2

# The die flip moves the memory die's supply columns to 3 and 1 mod 4.
bank_PARAMS = REDUCED 0 CHECK_BITS $(CHECK_BITS)
bank_TILE_UM = 71.68 71.68
bank_SRAMS = fakeram7_256x32
bank_MACROS = tests/cases/stack_b/bank.macros
bank_CLOCK = clk_mem
bank_CLOCK_PORT = clk
bank_VDD_COLUMN = 3
bank_VSS_COLUMN = 1

# The baseline's lane_ft has 1304 pins with its tie outputs, more than the
# 1036 slots of 1920 nm columns, so its pin slots stand in columns 1280 nm
# apart (20 M7 tracks) under each bump row, 1540 slots a tile.
BASELINE_SLOT_COLUMN_NM = 1280

# The baseline's die tops of stack B ran past 64 detailed-route passes
# (compute die, 85 markers left after about six hours; memory die not done)
# in the 0916587 run, so the baseline's detailed router of stack B stops after
# 20 passes and its markers are counted as the baseline's. The planner's die
# tops keep the router's own limit.
BASELINE_DIE_DROUTE_END_ITER = 20
