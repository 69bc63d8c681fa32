# Release run of stack A from the committed files, outside CI
#   make release-a
# The baseline and the planner run side by side. Every later stage runs even
# when an earlier one fails, and release-status.txt lists each stage's exit.

RELEASE_BASELINE_CORES ?= 4
RELEASE_PLANNER_CORES ?= 9
RELEASE_STATUS = $(abspath $(BUILD))/release-status.txt
release_step = { $(MAKE) --no-print-directory $(2); status=$$?; echo "$(1) $$status" >> $(RELEASE_STATUS); }

.PHONY: release-a release-baseline-a release-planner-a release-checks-a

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
	$(call release_step,signoff-dies-baseline,signoff-dies SIGNOFF_RUN=baseline)
	$(call release_step,signoff-dies-planner,signoff-dies SIGNOFF_RUN=planner)
	$(call release_step,equiv-points-baseline,equiv-points SIGNOFF_RUN=baseline)
	$(call release_step,equiv-points-planner,equiv-points SIGNOFF_RUN=planner)

# Release run of stack B, the same stages into release-status-b.txt
#   make release-b
RELEASE_STATUS_B = $(abspath $(BUILD))/release-status-b.txt
release_step_b = { $(MAKE) --no-print-directory $(2); status=$$?; echo "$(1) $$status" >> $(RELEASE_STATUS_B); }

.PHONY: release-b release-baseline-b release-planner-b release-checks-b

release-b:
	mkdir -p $(abspath $(BUILD))
	echo "# stage exit_status, commit $$(git rev-parse --short HEAD)" > $(RELEASE_STATUS_B)
	$(MAKE) --no-print-directory -j2 release-baseline-b release-planner-b
	$(MAKE) --no-print-directory release-checks-b
	cat $(RELEASE_STATUS_B)
	! grep -qv -e '^#' -e ' 0$$' $(RELEASE_STATUS_B)

release-baseline-b:
	$(call release_step_b,baseline-b,baseline-b DIE_CORES=$(RELEASE_BASELINE_CORES))
	$(call release_step_b,sta-b,sta-b)
	$(call release_step_b,clock-check-b,clock-check-b)
	$(call release_step_b,length-b,length-b)
	$(call release_step_b,check-driven-b,check-driven STACK=stack_b)

release-planner-b:
	$(call release_step_b,planner-b,planner-b NUM_CORES=$(RELEASE_PLANNER_CORES))

release-checks-b:
	$(call release_step_b,planner-b-compare,planner-b NUM_CORES=$(NUM_CORES))
	$(call release_step_b,ir-baseline,ir STACK=stack_b)
	$(call release_step_b,ir-planner,ir STACK=stack_b RUN=$(abspath $(BUILD))/stack/stack_b/run)
	$(call release_step_b,equiv-baseline,equiv STACK=stack_b RUN=$(BUILD)/die/stack_b/baseline)
	$(call release_step_b,equiv-planner,equiv STACK=stack_b RUN=$(BUILD)/stack/stack_b/run)
	$(call release_step_b,signoff-baseline,signoff-blocks STACK=stack_b SIGNOFF_RUN=baseline)
	$(call release_step_b,signoff-planner,signoff-blocks STACK=stack_b SIGNOFF_RUN=planner)
	$(call release_step_b,signoff-dies-baseline,signoff-dies STACK=stack_b SIGNOFF_RUN=baseline)
	$(call release_step_b,signoff-dies-planner,signoff-dies STACK=stack_b SIGNOFF_RUN=planner)

# Release run of the netlist drop on one stack, after that stack's release
# run, the same way into release-status-drop-a.txt or -drop-b.txt. Die-top
# sign-off is left to make signoff-dies SIGNOFF_RUN=planner_drop|baseline_drop.
#   make release-drop-b
release_status_drop = $(abspath $(BUILD))/release-status-drop-$(1).txt
release_step_drop = { $(MAKE) --no-print-directory $(3); status=$$?; echo "$(2) $$status" >> $(call release_status_drop,$(1)); }

.PHONY: release-drop-a release-drop-b release-drop-baseline-a release-drop-baseline-b \
  release-drop-planner-a release-drop-planner-b release-drop-checks-a release-drop-checks-b

release-drop-a release-drop-b: release-drop-%:
	mkdir -p $(abspath $(BUILD))
	echo "# stage exit_status, commit $$(git rev-parse --short HEAD)" > $(call release_status_drop,$*)
	$(MAKE) --no-print-directory -j2 release-drop-baseline-$* release-drop-planner-$*
	$(MAKE) --no-print-directory release-drop-checks-$*
	cat $(call release_status_drop,$*)
	! grep -qv -e '^#' -e ' 0$$' $(call release_status_drop,$*)

release-drop-baseline-a release-drop-baseline-b: release-drop-baseline-%:
	$(call release_step_drop,$*,drop-baseline-$*,drop-baseline-$* DIE_CORES=$(RELEASE_BASELINE_CORES))

release-drop-planner-a release-drop-planner-b: release-drop-planner-%:
	$(call release_step_drop,$*,drop-planner-$*,drop-planner-$* NUM_CORES=$(RELEASE_PLANNER_CORES))

release-drop-checks-a release-drop-checks-b: release-drop-checks-%:
	$(call release_step_drop,$*,drop-planner-$*-compare,drop-planner-$* NUM_CORES=$(NUM_CORES))
	$(call release_step_drop,$*,equiv-baseline,equiv STACK=stack_$* RUN=$(BUILD)/die/stack_$*/baseline_drop CHECK_BITS=1)
	$(call release_step_drop,$*,equiv-planner,equiv STACK=stack_$* RUN=$(BUILD)/stack/stack_$*_drop/run CHECK_BITS=1)
	$(call release_step_drop,$*,signoff-baseline,signoff-blocks STACK=stack_$* SIGNOFF_RUN=baseline_drop)
	$(call release_step_drop,$*,signoff-planner,signoff-blocks STACK=stack_$* SIGNOFF_RUN=planner_drop)

# Rerun noise of the baseline. The routing seed leaves this OpenROAD's
# result unchanged, so each rebuild moves the clock estimate's uncertainty by
# a few ps instead: that moves the skew allowance and so every port budget by
# up to 2 ps, and leaves the logic, the pins and the die tops as they are.
# Only the masters that set the dies' internal figures are hardened again
# (NOISE_MASTERS); the rest and the routed die tops are the reference run's,
# and a rebuilt block whose pins differ from the reference's stops the run.
# Flat STA then times each rebuild at both corners:
#   make noise-a    (after make baseline-a; NOISE_REF names another run)
NOISE_UNCERTAINTIES ?= 8 9 11 12
NOISE_MASTERS ?= lane
NOISE_DIES ?= compute
NOISE_CORES ?= 3
NOISE_REF ?= $(abspath $(BUILD))/die/$(STACK)/baseline
# Rebuilds of masters other than the lane go to folders of their own
noise_tag = $(if $(filter-out lane,$(NOISE_MASTERS)),_$(subst $(noise_space),_,$(strip $(NOISE_MASTERS))))$(NOISE_SUFFIX)
noise_space := $(subst ,, )
noise_run = $(abspath $(BUILD))/die/$(STACK)/noise$(noise_tag)_u$(1)

.PHONY: noise-a noise-b noise-memory-a noise-memory-b noise-drop-a noise-drop-b noise-memory-drop-a noise-memory-drop-b noise noise-summary noise-summary-a noise-summary-b

noise-a noise-b:
	$(MAKE) --no-print-directory noise STACK=stack_$(lastword $(subst -, ,$@))

# The memory die's internal timing: the bank rebuilt instead of the lane
noise-memory-a noise-memory-b: noise-memory-%:
	$(MAKE) --no-print-directory noise STACK=stack_$* NOISE_MASTERS=bank NOISE_DIES=memory

# The same after the drop, against the drop baseline (after make drop-baseline-a
# or -b), with the check bits on; their folders end in _drop. noise-drop-a and
# -b rebuild the lane for the compute die, noise-memory-drop-a and -b the bank.
noise-drop-a noise-drop-b: noise-drop-%:
	$(MAKE) --no-print-directory noise STACK=stack_$* CHECK_BITS=1 \
	  NOISE_REF=$(abspath $(BUILD))/die/stack_$*/baseline_drop NOISE_SUFFIX=_drop

noise-memory-drop-a noise-memory-drop-b: noise-memory-drop-%:
	$(MAKE) --no-print-directory noise STACK=stack_$* NOISE_MASTERS=bank NOISE_DIES=memory CHECK_BITS=1 \
	  NOISE_REF=$(abspath $(BUILD))/die/stack_$*/baseline_drop NOISE_SUFFIX=_drop

noise:
	$(MAKE) --no-print-directory -j$(words $(NOISE_UNCERTAINTIES)) $(addprefix noise-u,$(NOISE_UNCERTAINTIES))
	$(MAKE) --no-print-directory noise-summary

noise-u%:
	test -f $(NOISE_REF)/plan/harden.txt -a -d $(NOISE_REF)/die || { echo "noise: no routed baseline at $(NOISE_REF)" >&2; exit 2; }
	mkdir -p $(call noise_run,$*)/blocks/$(STACK)
	python3 -c 'import json, sys; t = json.load(open(sys.argv[1])); t["uncertainty_ps"] = float(sys.argv[2]); \
	  t["source"] = "rerun-noise copy of " + sys.argv[1] + " with uncertainty_ps " + sys.argv[2]; \
	  json.dump(t, open(sys.argv[3], "w"), indent=2)' \
	  $(CURDIR)/tests/cases/$(STACK)/clock_trees.baseline.json $* $(call noise_run,$*)/clock_trees.json
	$(MAKE) --no-print-directory baseline-plan STACK=$(STACK) RUN=$(call noise_run,$*) BASELINE_TREES=$(call noise_run,$*)/clock_trees.json
	while read master hardened wrapper; do \
	  case " $(NOISE_MASTERS) " in *" $$master "*) continue ;; esac; \
	  ln -sfn $(NOISE_REF)/blocks/$(STACK)/$$hardened $(call noise_run,$*)/blocks/$(STACK)/$$hardened; \
	done < $(call noise_run,$*)/plan/harden.txt
	$(MAKE) --no-print-directory baseline-blocks STACK=$(STACK) RUN=$(call noise_run,$*) \
	  BASELINE_MASTERS="$(NOISE_MASTERS)" DIE_CORES=$(NOISE_CORES)
	while read master hardened wrapper; do \
	  case " $(NOISE_MASTERS) " in *" $$master "*) ;; *) continue ;; esac; \
	  lef=results/asap7/$$hardened/hard/$$hardened.lef; \
	  python3 flow/sta/same_pins.py $(NOISE_REF)/blocks/$(STACK)/$$hardened/$$lef $(call noise_run,$*)/blocks/$(STACK)/$$hardened/$$lef \
	    || { echo "noise: the pins of $$hardened differ from $(NOISE_REF), so its routed die tops do not apply" >&2; exit 1; }; \
	done < $(call noise_run,$*)/plan/harden.txt
	ln -sfn $(NOISE_REF)/die $(call noise_run,$*)/die
	$(MAKE) --no-print-directory sta STACK=$(STACK) RUN=$(call noise_run,$*)

# The planner's blocks at the same uncertainties, against the planner's run:
# the plan is made again from the new clock estimate, and must leave the
# change list (and so every pin) as the reference's; only the budgets move.
#   make noise-planner-a    (after make planner-a)
NOISE_PLANNER_REF ?= $(abspath $(BUILD))/stack/$(STACK)
noise_planner = $(abspath $(BUILD))/stack/$(STACK)/noise_u$(1)

.PHONY: noise-planner-a noise-planner-b noise-planner noise-planner-summary

noise-planner-a noise-planner-b:
	$(MAKE) --no-print-directory noise-planner STACK=stack_$(lastword $(subst -, ,$@))

noise-planner:
	$(MAKE) --no-print-directory -j$(words $(NOISE_UNCERTAINTIES)) $(addprefix noise-planner-u,$(NOISE_UNCERTAINTIES))
	$(MAKE) --no-print-directory noise-planner-summary

noise-planner-u%:
	test -f $(NOISE_PLANNER_REF)/harden.txt -a -d $(NOISE_PLANNER_REF)/run/die -a -x $(STACK_PLANNER_BUILD)/d2dplan \
	  || { echo "noise: no routed planner run at $(NOISE_PLANNER_REF), or no d2dplan" >&2; exit 2; }
	rm -rf $(call noise_planner,$*)
	mkdir -p $(call noise_planner,$*)/blocks/$(STACK) $(call noise_planner,$*)/run
	python3 -c 'import json, sys; t = json.load(open(sys.argv[1])); t["uncertainty_ps"] = float(sys.argv[2]); \
	  t["source"] = "rerun-noise copy of " + sys.argv[1] + " with uncertainty_ps " + sys.argv[2]; \
	  json.dump(t, open(sys.argv[3], "w"), indent=2)' \
	  $(STACK_DIR)/clock_trees.json $* $(call noise_planner,$*)/clock_trees.json
	python3 flow/stack/clock_estimate.py --bumpplan $(STACK_DIR)/bumpplan.json \
	  --placements $(STACK_DIR)/compute.placement.json $(STACK_DIR)/memory.placement.json \
	  --trees $(call noise_planner,$*)/clock_trees.json --out $(call noise_planner,$*)/clocks.json
	$(STACK_PLANNER_BUILD)/d2dplan plan --bumpplan $(NOISE_PLANNER_REF)/floorplan/bumpplan.json \
	  --clocks $(call noise_planner,$*)/clocks.json --out $(call noise_planner,$*)/plan > $(call noise_planner,$*)/plan.log 2>&1
	cmp -s $(call noise_planner,$*)/plan/changes.json $(NOISE_PLANNER_REF)/run/plan/changes.json \
	  || { echo "noise: the plan at uncertainty $* changes pins or bumps, so the reference's die tops do not apply" >&2; exit 1; }
	while read master hardened wrapper; do \
	  case " $(NOISE_MASTERS) " in *" $$master "*) ;; *) \
	    ln -sfn $(NOISE_PLANNER_REF)/blocks/$(STACK)/$$hardened $(call noise_planner,$*)/blocks/$(STACK)/$$hardened; continue ;; esac; \
	  netlist=$(NOISE_PLANNER_REF)/blocks/$(STACK)/$$master/results/asap7/$$master/floorplan/1_2_yosys.v; \
	  [ "$$wrapper" = - ] || netlist=$(NOISE_PLANNER_REF)/netlists/$$hardened.netlist.v; \
	  $(MAKE) --no-print-directory block-harden STACK=$(STACK) MASTER=$$master HARDENED=$$hardened \
	    PINS=$(NOISE_PLANNER_REF)/pins/$$hardened.pins.tcl BUDGET=$(call noise_planner,$*)/plan/sdc/$$hardened.budget.sdc \
	    FLOW_BLOCK_BUILD=$(call noise_planner,$*)/blocks FLOW_BLOCK_CORES=$(NOISE_CORES) floorplan_netlist=$$netlist \
	    < /dev/null > $(call noise_planner,$*)/harden_$$hardened.log 2>&1 \
	    || { echo "noise: $$hardened failed, see $(call noise_planner,$*)/harden_$$hardened.log" >&2; exit 1; }; \
	  lef=results/asap7/$$hardened/hard/$$hardened.lef; \
	  python3 flow/sta/same_pins.py $(NOISE_PLANNER_REF)/blocks/$(STACK)/$$hardened/$$lef $(call noise_planner,$*)/blocks/$(STACK)/$$hardened/$$lef \
	    || { echo "noise: the pins of $$hardened differ from $(NOISE_PLANNER_REF)" >&2; exit 1; }; \
	done < $(NOISE_PLANNER_REF)/harden.txt
	cp -r $(NOISE_PLANNER_REF)/run/plan $(call noise_planner,$*)/run/plan
	cp $(call noise_planner,$*)/plan/decisions.json $(call noise_planner,$*)/run/plan/decisions.json
	ln -sfn ../blocks $(call noise_planner,$*)/run/blocks
	ln -sfn $(NOISE_PLANNER_REF)/run/die $(call noise_planner,$*)/run/die
	$(MAKE) --no-print-directory sta STACK=$(STACK) RUN=$(call noise_planner,$*)/run

noise-planner-summary:
	python3 flow/sta/noise_summary.py --run reference=$(NOISE_PLANNER_REF)/run \
	  $(foreach u,$(NOISE_UNCERTAINTIES),--run u$(u)=$(call noise_planner,$(u))/run) $(addprefix --die ,$(NOISE_DIES)) \
	  --out $(abspath $(BUILD))/stack/$(STACK)/noise.txt

# Internal setup and hold of the dies whose masters were rebuilt, in the
# reference run and every rebuild, and the spread of each figure over them
noise-summary:
	python3 flow/sta/noise_summary.py --run reference=$(NOISE_REF) \
	  $(foreach u,$(NOISE_UNCERTAINTIES),--run u$(u)=$(call noise_run,$(u))) $(addprefix --die ,$(NOISE_DIES)) \
	  --out $(abspath $(BUILD))/die/$(STACK)/noise$(noise_tag).txt
