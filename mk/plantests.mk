# Behaviour tests of d2dplan and the planted-bug harness

PLANTESTS_BUILD = $(BUILD)/plantests
PLANTESTS_PYTHON ?= python3
D2DPLAN_BIN ?= $(BUILD)/d2dplan/d2dplan

.PHONY: plan-test engine-test mutants
plan-test: d2dplan
	mkdir -p $(PLANTESTS_BUILD)
	D2DPLAN=$(D2DPLAN_BIN) PYTHONDONTWRITEBYTECODE=1 $(PLANTESTS_PYTHON) -m pytest tests/plan \
	  -q -p no:cacheprovider --basetemp=$(PLANTESTS_BUILD)/pytest $(PLAN_TEST_ARGS)

# Engine tests and behaviour tests together, the second run even when the
# first fails so that the harness gets both result files
engine-test: d2dplan
	status=0; \
	$(MAKE) --no-print-directory d2dplan-test || status=1; \
	$(MAKE) --no-print-directory plan-test || status=1; \
	exit $$status

# Every row of the table in a scratch copy of the committed tree
mutants:
	mkdir -p $(PLANTESTS_BUILD)
	PYTHONDONTWRITEBYTECODE=1 $(PLANTESTS_PYTHON) tests/mutants/run.py --work $(PLANTESTS_BUILD)/mutants

