# Planner chain on the test stacks: CI size in CI, stack A outside it

STACK_PLANNER_BUILD = $(abspath $(BUILD))/stack/d2dplan
STACK_FLOW_CORES ?= $(NUM_CORES)

stack_run = STACK=$(STACK) STACK_DIR=$(STACK_DIR) STACK_WORK=$(abspath $(BUILD))/stack/$(STACK) \
  STACK_CORES=$(STACK_FLOW_CORES) STACK_PLANNER_BUILD=$(STACK_PLANNER_BUILD) \
  STACK_MASTERS="$(STACK_MASTERS)" STACK_RTL="$(STACK_RTL)" STACK_DIE_TOPS=$(DIE_TOPS) \
  STACK_SLANG_PARAMS="$(slang_params)" STACK_SRAM_MODELS="$(DIE_SRAM_MODELS)" \
  STACK_BASELINE=$(DIE_BUILD)/$(STACK)/baseline \
  flow/stack/run_stack.sh

.PHONY: ci-stack planner-a stack-run rebuild-all check-driven

ci-stack:
	$(MAKE) --no-print-directory stack-run STACK=stack_ci STACK_MODE=ci

planner-a:
	$(MAKE) --no-print-directory stack-run STACK=stack_a STACK_MODE=full

stack-run:
	test -n "$(STACK_RTL)" || { echo "stack-run: STACK_RTL is not set for $(STACK)" >&2; exit 2; }
	$(stack_run) $(STACK_MODE)

# Every partition input of the routed die tops has one driver. RUN has the
# layout of a baseline run, and DRIVEN_OUT takes the netlists and logs.
DRIVEN_OUT ?= $(RUN)/driven

check-driven:
	mkdir -p $(DRIVEN_OUT)
	status=0; \
	for die in $(DIES); do \
	  DIE_ODB=$(RUN)/die/$$die/2_route.odb DIE_VERILOG=$(DRIVEN_OUT)/$${die}_die.v \
	    openroad -exit -no_init flow/stack/write_die_netlist.tcl > $(DRIVEN_OUT)/$$die.log 2>&1 \
	    && [ -s $(DRIVEN_OUT)/$${die}_die.v ] \
	    || { echo "check-driven: no netlist of die $$die, see $(DRIVEN_OUT)/$$die.log" >&2; exit 1; }; \
	  python3 flow/stack/check_driven.py --netlist $(DRIVEN_OUT)/$${die}_die.v --design $${die}_die \
	    --lef $(BUMP_LEF) $(foreach h,$(hardened_masters),--lef $(call hardened_results,$(h))/$(h).lef) \
	    || status=1; \
	done; \
	exit $$status

# Every result of stack A from the committed files, baseline first
rebuild-all:
	$(MAKE) --no-print-directory baseline-a
	$(MAKE) --no-print-directory sta-a
	$(MAKE) --no-print-directory length-a
	for seed in 2 3; do \
	  $(MAKE) --no-print-directory baseline-a sta-a length-a SEED=$$seed || exit 1; \
	done
	$(MAKE) --no-print-directory planner-a
	$(MAKE) --no-print-directory ir-a
	$(MAKE) --no-print-directory ir STACK=stack_a RUN=$(abspath $(BUILD))/stack/stack_a/run
	$(MAKE) --no-print-directory equiv RUN=$(BUILD)/die/stack_a/baseline
	$(MAKE) --no-print-directory equiv RUN=$(BUILD)/stack/stack_a/run
	$(MAKE) --no-print-directory signoff-blocks SIGNOFF_RUN=baseline
	$(MAKE) --no-print-directory signoff-blocks SIGNOFF_RUN=planner
