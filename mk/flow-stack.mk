# Planner chain on the test stacks: CI size in CI, stack A outside it

STACK_PLANNER_BUILD = $(abspath $(BUILD))/stack/d2dplan
STACK_FLOW_CORES ?= $(NUM_CORES)

stack_run = STACK=$(STACK) STACK_DIR=$(STACK_DIR) STACK_WORK=$(abspath $(BUILD))/stack/$(STACK) \
  STACK_CORES=$(STACK_FLOW_CORES) STACK_PLANNER_BUILD=$(STACK_PLANNER_BUILD) \
  STACK_MASTERS="$(STACK_MASTERS)" STACK_RTL="$(STACK_RTL)" STACK_DIE_TOPS=$(DIE_TOPS) \
  STACK_SLANG_PARAMS="$(slang_params)" STACK_SRAM_MODELS="$(DIE_SRAM_MODELS)" \
  STACK_BASELINE=$(DIE_BUILD)/$(STACK)/baseline \
  flow/stack/run_stack.sh

.PHONY: ci-stack planner-a stack-run rebuild-all

ci-stack:
	$(MAKE) --no-print-directory stack-run STACK=stack_ci STACK_MODE=ci

planner-a:
	$(MAKE) --no-print-directory stack-run STACK=stack_a STACK_MODE=full

stack-run:
	test -n "$(STACK_RTL)" || { echo "stack-run: STACK_RTL is not set for $(STACK)" >&2; exit 2; }
	$(stack_run) $(STACK_MODE)

# Every result of stack A from the committed files: the release run, then the
# baseline's rerun noise
rebuild-all:
	$(MAKE) --no-print-directory release-a; status=$$?; \
	$(MAKE) --no-print-directory release-seeds-a && exit $$status

# Clock estimate and routed clock check on the hand-worked cases of tests/cases/clock
CLOCKTESTS_BUILD = $(BUILD)/clocktests
CLOCKTESTS_PYTHON ?= python3

.PHONY: clock-test
clock-test:
	mkdir -p $(CLOCKTESTS_BUILD)
	PYTHONDONTWRITEBYTECODE=1 $(CLOCKTESTS_PYTHON) -m pytest tests/clock \
	  -q -p no:cacheprovider --basetemp=$(CLOCKTESTS_BUILD)/pytest
