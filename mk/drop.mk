# Kept-signal check of the netlist drop on the hand-made cases of tests/cases/drop
DROPTESTS_BUILD = $(BUILD)/droptests
DROPTESTS_PYTHON ?= python3

.PHONY: drop-test
drop-test:
	mkdir -p $(DROPTESTS_BUILD)
	PYTHONDONTWRITEBYTECODE=1 $(DROPTESTS_PYTHON) -m pytest tests/drop \
	  -q -p no:cacheprovider --basetemp=$(DROPTESTS_BUILD)/pytest
