# Block hardening of partition masters with ORFS

FLOW_BLOCK := $(CURDIR)/flow/block
FLOW_BLOCK_BUILD := $(abspath $(BUILD))/flow
FLOW_BLOCK_CORES ?= 5

# One block
#   make block-floorplan STACK=stack_ci MASTER=lane
#   make block-harden STACK=stack_ci MASTER=lane PINS=pins/lane.tcl BUDGET=sdc/lane.budget.sdc
#   make block-harden ... HARDENED=lane_ft VERILOG="wrappers/lane_ft.v"
STACK ?= stack_ci
MASTER ?= lane
HARDENED ?= $(MASTER)
BLOCK_TARGET ?= finish
STACK_DIR ?= $(CURDIR)/tests/cases/$(STACK)

-include $(STACK_DIR)/flow.mk

# Bump pitch from the stack's bump plan; empty when the plan cannot be read
STACK_PITCH_NM = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["pitch_nm"])' \
  $(STACK_DIR)/bumpplan.json 2>/dev/null)

block_work = $(FLOW_BLOCK_BUILD)/$(STACK)/$(1)
block_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_BLOCK)/config.mk BLOCK_FLOW=$(FLOW_BLOCK) \
  WORK_HOME=$(call block_work,$(2)) FLOW_VARIANT=$(3) \
  BLOCK_MASTER=$(2) BLOCK_NICKNAME=$(2) \
  BLOCK_VERILOG="$(4)" BLOCK_PARAMS="$($(1)_PARAMS)" \
  BLOCK_TILE_UM="$($(1)_TILE_UM)" BLOCK_CORE_MARGIN_UM=$(BLOCK_CORE_MARGIN_UM) \
  BLOCK_SRAMS="$($(1)_SRAMS)" BLOCK_MACROS=$(abspath $($(1)_MACROS)) \
  BLOCK_CLOCK=$($(1)_CLOCK) BLOCK_CLOCK_PORT=$($(1)_CLOCK_PORT) BLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
  BLOCK_VDD_COLUMN=$($(1)_VDD_COLUMN) BLOCK_VSS_COLUMN=$($(1)_VSS_COLUMN) BLOCK_PITCH_NM=$(STACK_PITCH_NM) \
  BLOCK_BUDGET=$(if $(BUDGET),$(abspath $(BUDGET))) DONT_USE_CELLS="$(BLOCK_DONT_USE)" \
  $($(1)_FLOW_VARS)

BLOCK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: block-floorplan block-synth block-harden block-views block-script
block-floorplan:
	$(call block_orfs,$(MASTER),$(MASTER),floorplan,$(STACK_RTL)) NUM_CORES=$(FLOW_BLOCK_CORES) floorplan

# Synthesis alone, into the floorplan run's folder (floorplan_netlist)
block-synth:
	$(call block_orfs,$(MASTER),$(MASTER),floorplan,$(STACK_RTL)) NUM_CORES=$(FLOW_BLOCK_CORES) synth

block-harden:
	test -n "$(PINS)" || { echo "block-harden: PINS is not set" >&2; exit 2; }
	$(call block_orfs,$(MASTER),$(HARDENED),hard,$(if $(VERILOG),$(abspath $(VERILOG)) $(STACK_RTL),$(STACK_RTL))) \
	  NUM_CORES=$(FLOW_BLOCK_CORES) BLOCK_PINS=$(abspath $(PINS)) \
	  BLOCK_NETLIST=$(if $(VERILOG),,$(wildcard $(floorplan_netlist))) \
	  $(BLOCK_TARGET)
	$(if $(filter finish,$(BLOCK_TARGET)),$(MAKE) --no-print-directory block-views)

block_results = $(call block_work,$(HARDENED))/results/asap7/$(HARDENED)/hard

# A master without feedthroughs reuses the netlist of its floorplan run.
floorplan_netlist = $(call block_work,$(MASTER))/results/asap7/$(MASTER)/floorplan/1_2_yosys.v

block-views:
	for corner in slow fast; do \
	  $(call block_orfs,$(MASTER),$(HARDENED),hard,$(STACK_RTL)) CORNERS=$$corner BLOCK_VIEWS=1 \
	    RUN_SCRIPT=$(FLOW_BLOCK)/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner run || exit 1; \
	done

# A Tcl script run on a hardened block with the flow's settings, for
# experiments on its databases:
#   make block-script STACK=stack_a MASTER=bank SCRIPT=/tmp/try.tcl FLOW_BLOCK_BUILD=...
block-script:
	test -n "$(SCRIPT)" || { echo "block-script: SCRIPT is not set" >&2; exit 2; }
	$(call block_orfs,$(MASTER),$(HARDENED),hard,$(STACK_RTL)) \
	  RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=script_$(notdir $(basename $(SCRIPT))) run

# Every master of a stack, side by side, the cores split between them
STACK_JOBS = $(words $(STACK_MASTERS))
STACK_CORES = $(shell echo $$(( $(FLOW_BLOCK_CORES) / $(STACK_JOBS) > 0 ? $(FLOW_BLOCK_CORES) / $(STACK_JOBS) : 1 )))

.PHONY: block-floorplan-all
block-floorplan-all:
	mkdir -p $(FLOW_BLOCK_BUILD)/$(STACK)
	$(MAKE) --no-print-directory -j$(STACK_JOBS) $(addprefix block-floorplan-,$(STACK_MASTERS)) \
	  FLOW_BLOCK_CORES=$(STACK_CORES)

block-floorplan-%:
	$(MAKE) --no-print-directory block-floorplan MASTER=$* \
	  > $(FLOW_BLOCK_BUILD)/$(STACK)/$*.floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_BLOCK_BUILD)/$(STACK)/$*.floorplan.log; exit 1; }

# Tests of the stack rules and the block check
.PHONY: flow-block-test
flow-block-test:
	python3 flow/block/test/run_tests.py

# Every master of a plan, side by side. HARDEN_LIST has one line a master:
# "master hardened wrapper", with "-" for no wrapper. Pins are read from
# PINS_DIR/HARDENED.pins.tcl, budgets from BUDGET_DIR/HARDENED.budget.sdc.
HARDEN_LIST ?= $(FLOW_BLOCK_BUILD)/$(STACK)/harden.txt
harden_rows = $(shell cat $(HARDEN_LIST) 2>/dev/null | tr ' ' ':')
harden_jobs = $(words $(harden_rows))

.PHONY: block-harden-all
block-harden-all:
	test -s $(HARDEN_LIST) || { echo "block-harden-all: $(HARDEN_LIST) is missing or empty" >&2; exit 2; }
	test -n "$(PINS_DIR)" || { echo "block-harden-all: PINS_DIR is not set" >&2; exit 2; }
	mkdir -p $(FLOW_BLOCK_BUILD)/$(STACK)
	$(MAKE) --no-print-directory -j$(harden_jobs) $(addprefix block-harden-row-,$(harden_rows)) \
	  FLOW_BLOCK_CORES=$$(( $(FLOW_BLOCK_CORES) / $(harden_jobs) > 0 ? $(FLOW_BLOCK_CORES) / $(harden_jobs) : 1 ))

block-harden-row-%:
	master=$(word 1,$(subst :, ,$*)); hardened=$(word 2,$(subst :, ,$*)); wrapper=$(word 3,$(subst :, ,$*)); \
	budget=$(if $(BUDGET_DIR),$(abspath $(BUDGET_DIR))/$$hardened.budget.sdc); \
	$(MAKE) --no-print-directory block-harden MASTER=$$master HARDENED=$$hardened \
	  PINS=$(abspath $(PINS_DIR))/$$hardened.pins.tcl BUDGET=$$budget \
	  $$( [ "$$wrapper" = - ] || echo VERILOG=$(abspath $(WRAPPER_DIR))/$$wrapper ) \
	  > $(FLOW_BLOCK_BUILD)/$(STACK)/$$hardened.harden.log 2>&1 \
	  || { tail -20 $(FLOW_BLOCK_BUILD)/$(STACK)/$$hardened.harden.log; exit 1; }

# Pins on free sites from the west edge, for hardening without a plan
.PHONY: block-grid-pins
block-grid-pins:
	mkdir -p $(FLOW_BLOCK_BUILD)/$(STACK)/grid_pins
	rm -f $(FLOW_BLOCK_BUILD)/$(STACK)/harden.txt
	$(foreach master,$(STACK_MASTERS), \
	  BLOCK_DB=$(call block_work,$(master))/results/asap7/$(master)/floorplan/2_floorplan.odb \
	  BLOCK_VDD_COLUMN=$($(master)_VDD_COLUMN) BLOCK_VSS_COLUMN=$($(master)_VSS_COLUMN) BLOCK_PITCH_NM=$(STACK_PITCH_NM) \
	  PIN_FILE=$(FLOW_BLOCK_BUILD)/$(STACK)/grid_pins/$(master).pins.tcl \
	  openroad -exit -no_init $(FLOW_BLOCK)/test/grid_pins.tcl && \
	  echo "$(master) $(master) -" >> $(FLOW_BLOCK_BUILD)/$(STACK)/harden.txt &&) true

# Block check of one master's floorplan or hardened database
VARIANT ?= floorplan
.PHONY: block-check
block-check:
	BLOCK_DB=$(call block_work,$(HARDENED))/results/asap7/$(HARDENED)/$(VARIANT)/$(if $(filter hard,$(VARIANT)),6_final,2_floorplan).odb \
	BLOCK_TILE_UM="$($(MASTER)_TILE_UM)" BLOCK_MACROS=$(abspath $($(MASTER)_MACROS)) \
	BLOCK_VDD_COLUMN=$($(MASTER)_VDD_COLUMN) BLOCK_VSS_COLUMN=$($(MASTER)_VSS_COLUMN) BLOCK_PITCH_NM=$(STACK_PITCH_NM) \
	BLOCK_PINS=$(if $(PINS),$(abspath $(PINS))) \
	openroad -exit -no_init $(FLOW_BLOCK)/check_block.tcl

# Full size, outside CI: every master of stack A to its floorplan, then to a
# routed block when a plan's pins are given (PINS_DIR, BUDGET_DIR, WRAPPER_DIR, HARDEN_LIST)
.PHONY: flow-block-a
flow-block-a:
	$(MAKE) --no-print-directory block-floorplan-all STACK=stack_a
	$(if $(PINS_DIR),$(MAKE) --no-print-directory block-harden-all STACK=stack_a)
