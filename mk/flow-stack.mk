# Planner chain on the test stacks: CI size in CI, stacks A and B outside it

STACK_PLANNER_BUILD = $(abspath $(BUILD))/stack/d2dplan
STACK_FLOW_CORES ?= $(NUM_CORES)
STACK_BASELINE_RUN ?= $(DIE_BUILD)/$(STACK)/baseline

STACK_RUN_NAME ?= $(STACK)

stack_run = STACK=$(STACK) STACK_DIR=$(STACK_DIR) STACK_WORK=$(abspath $(BUILD))/stack/$(STACK_RUN_NAME) \
  STACK_PARAMS="$(foreach m,$(STACK_MASTERS),$(m): $($(m)_PARAMS))" CHECK_BITS=$(CHECK_BITS) \
  STACK_PREVIOUS_WORK=$(STACK_PREVIOUS_WORK) STACK_FULL_REPLAN=$(STACK_FULL_REPLAN) STACK_PLAN_ONLY=$(STACK_PLAN_ONLY) \
  STACK_CORES=$(STACK_FLOW_CORES) STACK_PLANNER_BUILD=$(STACK_PLANNER_BUILD) \
  STACK_MASTERS="$(STACK_MASTERS)" STACK_RTL="$(STACK_RTL)" STACK_DIE_TOPS=$(DIE_TOPS) \
  STACK_SLANG_PARAMS="$(slang_params)" STACK_SRAM_MODELS="$(DIE_SRAM_MODELS)" \
  STACK_BASELINE=$(STACK_BASELINE_RUN) \
  flow/stack/run_stack.sh

.PHONY: ci-stack planner-a planner-b stack-run rebuild-all check-driven

ci-stack:
	$(MAKE) --no-print-directory stack-run STACK=stack_ci STACK_MODE=ci

planner-a:
	$(MAKE) --no-print-directory stack-run STACK=stack_a STACK_MODE=full

planner-b:
	$(MAKE) --no-print-directory stack-run STACK=stack_b STACK_MODE=full

# The netlist drop: check bits on every lane link. The planner replays the
# decision file of the run before the drop (STACK_FULL_REPLAN=1 plans from
# scratch instead), and the baseline is rebuilt from its own script on the
# new netlist, each in a folder of its own beside the run before the drop.
#   make drop-a    (after make baseline-a planner-a)
.PHONY: drop-plan-a drop-plan-b drop-a drop-b drop-planner-a drop-planner-b drop-baseline-a drop-baseline-b drop-planner drop-baseline
drop-a: drop-baseline-a drop-planner-a
drop-b: drop-baseline-b drop-planner-b

drop-baseline-a drop-baseline-b:
	$(MAKE) --no-print-directory drop-baseline STACK=stack_$(lastword $(subst -, ,$@))

drop-planner-a drop-planner-b:
	$(MAKE) --no-print-directory drop-planner STACK=stack_$(lastword $(subst -, ,$@))

# The replay alone, up to the kept-signal check, without hardening
drop-plan-a drop-plan-b:
	$(MAKE) --no-print-directory drop-planner STACK=stack_$(lastword $(subst -, ,$@)) STACK_PLAN_ONLY=1

# Masters whose parameters the drop leaves alone are taken from the baseline
# run before the drop when their budgets are unchanged too.
DROP_BASELINE_PREVIOUS ?= $(DIE_BUILD)/$(STACK)/baseline
drop_unchanged = $(foreach m,$(STACK_MASTERS),$(if $(findstring CHECK_BITS,$($(m)_PARAMS)),,$(m)))

drop-baseline:
	$(MAKE) --no-print-directory baseline STACK=$(STACK) CHECK_BITS=1 RUN=$(DIE_BUILD)/$(STACK)/baseline_drop \
	  $(if $(wildcard $(DROP_BASELINE_PREVIOUS)/plan/harden.txt),BASELINE_PREVIOUS=$(DROP_BASELINE_PREVIOUS) BASELINE_KEEP="$(drop_unchanged)")
	status=0; \
	for target in sta clock-check length check-driven; do \
	  $(MAKE) --no-print-directory $$target STACK=$(STACK) RUN=$(DIE_BUILD)/$(STACK)/baseline_drop || status=1; \
	done; \
	exit $$status

DROP_PREVIOUS ?= $(abspath $(BUILD))/stack/$(STACK)

drop-planner:
	test -s $(DROP_PREVIOUS)/plan/decisions.json \
	  || { echo "drop: no planner run of $(STACK) before the drop to replay at $(DROP_PREVIOUS)" >&2; exit 2; }
	$(MAKE) --no-print-directory stack-run STACK=$(STACK) STACK_MODE=full CHECK_BITS=1 \
	  STACK_RUN_NAME=$(STACK)_drop STACK_PREVIOUS_WORK=$(DROP_PREVIOUS) \
	  STACK_BASELINE_RUN=$(DIE_BUILD)/$(STACK)/baseline_drop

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

# Every result from the committed files: each stack's release run and rerun
# noise, then the release run of the netlist drop on both stacks. Every part
# runs even when an earlier one fails, and the target fails when any did.
rebuild-all:
	status=0; \
	for target in release-a noise-a noise-memory-a noise-planner-a release-b noise-b noise-memory-b \
	    release-drop-a noise-drop-a noise-memory-drop-a release-drop-b noise-drop-b noise-memory-drop-b; do \
	  $(MAKE) --no-print-directory $$target || { echo "rebuild-all: $$target failed" >&2; status=1; }; \
	done; \
	exit $$status

# Clock estimate and routed clock check on the hand-worked cases of tests/cases/clock
CLOCKTESTS_BUILD = $(BUILD)/clocktests
CLOCKTESTS_PYTHON ?= python3

.PHONY: clock-test
clock-test:
	mkdir -p $(CLOCKTESTS_BUILD)
	PYTHONDONTWRITEBYTECODE=1 $(CLOCKTESTS_PYTHON) -m pytest tests/clock \
	  -q -p no:cacheprovider --basetemp=$(CLOCKTESTS_BUILD)/pytest
