# ORFS design configuration for one partition master

export PLATFORM = asap7
export DESIGN_NAME = $(BLOCK_MASTER)
export DESIGN_NICKNAME = $(BLOCK_NICKNAME)
export VERILOG_FILES = $(BLOCK_VERILOG)
export VERILOG_TOP_PARAMS = $(BLOCK_PARAMS)
export SDC_FILE = $(BLOCK_FLOW)/block.sdc
export BLOCK_SDC = $(BLOCK_FLOW)/block.sdc

ifneq ($(strip $(BLOCK_NETLIST)),)
export SYNTH_NETLIST_FILES = $(BLOCK_NETLIST)
endif

# Synthesis
export CORNER = WC
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 0
export SYNTH_HDL_FRONTEND = slang
# The stock FAx1 and HAxp5 adder map left the lane multiplier about 1 ns
# short of the clock. Without it, without Yosys' own ABC pass and with all
# three Vt flavours, the CI lane went from -1040 ps to +136 ps at floorplan.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT ?= LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = $(BLOCK_PERIOD_PS)

# SRAM views, the same file at both corners
export ADDITIONAL_LEFS = $(foreach m,$(BLOCK_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(BLOCK_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Feedthrough buffers are kept through the buffer removal of the floorplan
# step and of global placement, and freed before repair
export PRE_FLOORPLAN_TCL = $(BLOCK_FLOW)/keep_feedthroughs.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/free_feedthroughs.tcl
# A port whose only cell is a buffer more than 20 um from its pin after
# global placement gets a buffer at the pin (free_feedthroughs.tcl).
export PORT_BUFFER_REACH_UM ?= 20

# Floorplan
export DIE_AREA = 0 0 $(BLOCK_TILE_UM)
export CORE_AREA = $(shell echo $(BLOCK_TILE_UM) $(BLOCK_CORE_MARGIN_UM) | \
  awk '{ printf "%.3f %.3f %.3f %.3f", $$3, $$3, $$1 - $$3, $$2 - $$3 }')
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/place_srams.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl

# Pins come from the pin file before placement, so the stock pin placer is skipped.
export FOOTPRINT_TCL = $(SCRIPTS_DIR)/noop.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_FLOW)/place_pins.tcl

# Placement
export PLACE_DENSITY ?= 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_FLOW)/post_cts.tcl
# Hold is repaired to 20 ps, because hold came out up to 12 ps worse after
# detailed routing than at global route (the ba854fa baseline lsu, repaired
# to 10 ps, ended at -1.8 ps on an SRAM input). The 15 ps setup margin keeps
# hold repair from taking a bond input's last setup slack (the f648954 lsu
# lost 7.7 ps on rsp_flit[66] to eight hold buffers).
# Endpoints that repair leaves under the margin get single buffers from the
# hold ECO (hold_eco.tcl) where their setup slack pays for one; its cost is a
# BUFx2_ASAP7_75t_R at the slow corner (26 to 28 ps measured, 30 taken).
export HOLD_SLACK_MARGIN ?= 20
export SETUP_SLACK_MARGIN ?= 15
export TNS_END_PERCENT = 100
export HOLD_ECO_CELL = BUFx2_ASAP7_75t_R
export HOLD_ECO_COST_PS = 30
export HOLD_ECO_ROUNDS = 4
# Once repair's buffers are legalized, and before the ECO, hold buffers
# beyond the margin on paths within 100 ps of setup are taken out where
# their paths keep the margin plus 10 ps without them (d2d_hold_trim).
export HOLD_TRIM_GUARD_PS ?= 10
export HOLD_TRIM_SETUP_BELOW_PS ?= 100
# Hold degrades by a few ps between the tree and routing, and a Vt swap needs
# no new routing, so the swaps run once more on global-route parasitics.
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/post_grt.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(BLOCK_FLOW)/final_report.tcl

# Slew is repaired against estimated parasitics and never after detailed
# routing, where long nets came out slower: 15% on a stack A lsu net, and 30%
# on three lane_ft channel outputs of the d35569b planner run (125.6 ps).
# Repairing to 70% of the 120 ps limit leaves room for 43%.
export SLEW_MARGIN ?= 30

# Routing stays below the die-top layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
