# Release run of stack A from the committed files, outside CI
#   make release-a
# The baseline and the planner run side by side. Every later stage runs even
# when an earlier one fails, and release-status.txt lists each stage's exit.

RELEASE_BASELINE_CORES ?= 4
RELEASE_PLANNER_CORES ?= 9
RELEASE_STATUS = $(abspath $(BUILD))/release-status.txt
release_step = { $(MAKE) --no-print-directory $(2); status=$$?; echo "$(1) $$status" >> $(RELEASE_STATUS); }

.PHONY: release-a release-baseline-a release-planner-a release-checks-a release-seeds-a

release-a:
	mkdir -p $(abspath $(BUILD))
	echo "# stage exit_status, commit $$(git rev-parse --short HEAD)" > $(RELEASE_STATUS)
	$(MAKE) --no-print-directory -j2 release-baseline-a release-planner-a
	$(MAKE) --no-print-directory release-checks-a
	cat $(RELEASE_STATUS)
	! grep -qv -e '^#' -e ' 0$$' $(RELEASE_STATUS)

release-baseline-a:
	$(call release_step,baseline-a,baseline-a DIE_CORES=$(RELEASE_BASELINE_CORES))
	$(call release_step,sta-a,sta-a)
	$(call release_step,clock-check-a,clock-check-a)
	$(call release_step,length-a,length-a)
	$(call release_step,check-driven-a,check-driven STACK=stack_a)

release-planner-a:
	$(call release_step,planner-a,planner-a NUM_CORES=$(RELEASE_PLANNER_CORES))

# The planner's comparison needs the baseline's figures, so its chain runs
# once more when both are done; every finished stage is kept by content.
release-checks-a:
	$(call release_step,planner-a-compare,planner-a NUM_CORES=$(NUM_CORES))
	$(call release_step,ir-baseline,ir-a)
	$(call release_step,ir-planner,ir STACK=stack_a RUN=$(abspath $(BUILD))/stack/stack_a/run)
	$(call release_step,equiv-baseline,equiv RUN=$(BUILD)/die/stack_a/baseline)
	$(call release_step,equiv-planner,equiv RUN=$(BUILD)/stack/stack_a/run)
	$(call release_step,signoff-baseline,signoff-blocks SIGNOFF_RUN=baseline)
	$(call release_step,signoff-planner,signoff-blocks SIGNOFF_RUN=planner)
	$(call release_step,equiv-points-baseline,equiv-points SIGNOFF_RUN=baseline)
	$(call release_step,equiv-points-planner,equiv-points SIGNOFF_RUN=planner)

# Rerun noise of the baseline: detailed-routing seeds 2 and 3
release-seeds-a:
	for seed in 2 3; do \
	  $(call release_step,baseline-a-seed$$seed,baseline-a sta-a clock-check-a length-a SEED=$$seed DIE_CORES=$(RELEASE_BASELINE_CORES)); \
	done
