# Planner chain on the test stacks: CI size in CI, stack A outside it

STACK_PLANNER_BUILD = $(abspath $(BUILD))/stack/d2dplan
STACK_FLOW_CORES ?= $(NUM_CORES)

stack_run = STACK=$(STACK) STACK_DIR=$(STACK_DIR) STACK_WORK=$(abspath $(BUILD))/stack/$(STACK) \
  STACK_CORES=$(STACK_FLOW_CORES) STACK_PLANNER_BUILD=$(STACK_PLANNER_BUILD) \
  STACK_MASTERS="$(STACK_MASTERS)" STACK_RTL="$(STACK_RTL)" STACK_DIE_TOPS=$(DIE_TOPS) \
  STACK_SLANG_PARAMS="$(slang_params)" STACK_SRAM_MODELS="$(DIE_SRAM_MODELS)" \
  STACK_BASELINE=$(DIE_BUILD)/$(STACK)/baseline \
  flow/stack/run_stack.sh

.PHONY: ci-stack planner-a planner-b stack-run rebuild-all check-driven

ci-stack:
	$(MAKE) --no-print-directory stack-run STACK=stack_ci STACK_MODE=ci

planner-a:
	$(MAKE) --no-print-directory stack-run STACK=stack_a STACK_MODE=full

planner-b:
	$(MAKE) --no-print-directory stack-run STACK=stack_b STACK_MODE=full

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

# Every result of stack A from the committed files: the release run, then the
# baseline's rerun noise
rebuild-all:
	$(MAKE) --no-print-directory release-a; status=$$?; \
	$(MAKE) --no-print-directory noise-a && $(MAKE) --no-print-directory noise-planner-a && exit $$status

# Clock estimate and routed clock check on the hand-worked cases of tests/cases/clock
CLOCKTESTS_BUILD = $(BUILD)/clocktests
CLOCKTESTS_PYTHON ?= python3

.PHONY: clock-test
clock-test:
	mkdir -p $(CLOCKTESTS_BUILD)
	PYTHONDONTWRITEBYTECODE=1 $(CLOCKTESTS_PYTHON) -m pytest tests/clock \
	  -q -p no:cacheprovider --basetemp=$(CLOCKTESTS_BUILD)/pytest
