# signoff on the die tops of one run, with their partitions as hardened blocks, outside CI
#   make signoff-dies SIGNOFF_RUN=planner
#   make signoff-dies SIGNOFF_RUN=baseline
#   make signoff-dies SIGNOFF_RUN=planner STACK=stack_b
#   make signoff-dies SIGNOFF_RUN=planner_drop STACK=stack_b    (after make drop-b)
# Each die's inputs go to build/dietop/RUN/DIE, and each group runs in its own
# folder, build/signoff/RUN-DIE_die-GROUP, both with the stack in front of RUN
# for a stack other than stack A (stack_b-planner). The blocks' own runs
# (make signoff-blocks with the same STACK) must be in build/signoff. No deck
# runs on the die GDS.

SIGNOFF_DIES ?= compute memory
SIGNOFF_DIE_GROUPS ?= timing logic layout
SIGNOFF_DIE_JOBS ?= 3
signoff_die_folder_planner = build/stack/$(signoff_stack)/run
signoff_die_folder_baseline = build/die/$(signoff_stack)/baseline
signoff_die_budgets_planner = build/stack/$(signoff_stack)/run/plan/sdc
signoff_die_budgets_baseline = build/die/$(signoff_stack)/baseline/budgets
signoff_die_folder_planner_drop = build/stack/$(signoff_stack)_drop/run
signoff_die_folder_baseline_drop = build/die/$(signoff_stack)/baseline_drop
signoff_die_budgets_planner_drop = build/stack/$(signoff_stack)_drop/run/plan/sdc
signoff_die_budgets_baseline_drop = build/die/$(signoff_stack)/baseline_drop/budgets
signoff_die_folder = $(signoff_die_folder_$(SIGNOFF_RUN))
signoff_die_inputs = build/dietop/$(signoff_tag)$(SIGNOFF_RUN)/$(1)
signoff_die_masters_compute = lsu lane_ft
signoff_die_masters_memory = bank
signoff_die_clock_compute = clk_core
signoff_die_clock_memory = clk_mem
signoff_die_hard = $(signoff_die_folder)/blocks/$(signoff_stack)/$(1)/results/asap7/$(1)/hard
signoff_die_routed = $(signoff_die_folder)/die/$(1)/2_route.odb

signoff_die_input_targets = $(addprefix signoff-die-inputs-,$(SIGNOFF_DIES))
signoff_die_group_targets = $(foreach die,$(SIGNOFF_DIES),$(addprefix signoff-die-$(die)-,$(SIGNOFF_DIE_GROUPS)))

.PHONY: signoff-dies $(signoff_die_input_targets) $(signoff_die_group_targets)

signoff-dies:
	test -n "$(signoff_die_folder)" || { echo "signoff-dies: SIGNOFF_RUN is planner, baseline, planner_drop or baseline_drop, not $(SIGNOFF_RUN)" >&2; exit 2; }
	$(MAKE) --no-print-directory -j$(SIGNOFF_DIE_JOBS) $(signoff_die_input_targets)
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_DIE_JOBS) $(signoff_die_group_targets)

# GDS, typical views, typical clock arrival, database copies and grid feeds
$(signoff_die_input_targets): signoff-die-inputs-%:
	test -f $(call signoff_die_routed,$*) || { echo "signoff-dies: no routed $* die at $(signoff_die_folder)" >&2; exit 2; }
	rm -rf $(call signoff_die_inputs,$*)
	mkdir -p $(call signoff_die_inputs,$*)/sta
	DIE_ODB=$(call signoff_die_routed,$*) DIE_DEF=$(call signoff_die_inputs,$*)/$*_die.def \
	  nice openroad -no_init -exit flow/die/write_def.tcl > $(call signoff_die_inputs,$*)/def.log 2>&1
	nice $(DIE_PYTHON) flow/die/stream.py --def $(call signoff_die_inputs,$*)/$*_die.def --top $*_die \
	  --tech $(DIE_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(DIE_PLATFORM)/lef/asap7_tech_1x_201209.lef --lef $(DIE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(foreach m,$(signoff_die_masters_$*),--lef $(call signoff_die_hard,$(m))/$(m).lef --gds $(call signoff_die_hard,$(m))/6_final.gds) \
	  --lef $(BUMP_LEF) --out $(call signoff_die_inputs,$*)/$*_die.gds --bump-out $(call signoff_die_inputs,$*)/d2d_bump.gds \
	  > $(call signoff_die_inputs,$*)/stream.log 2>&1 || { cat $(call signoff_die_inputs,$*)/stream.log >&2; exit 1; }
	for master in $(signoff_die_masters_$*); do \
	  VIEW_RESULTS=$(signoff_die_folder)/blocks/$(signoff_stack)/$$master/results/asap7/$$master/hard VIEW_DESIGN=$$master \
	  VIEW_SRAMS=fakeram7_256x32 VIEW_OUT=$(call signoff_die_inputs,$*) PLATFORM_DIR=$(DIE_PLATFORM) \
	  BLOCK_SDC=flow/block/block.sdc BLOCK_CLOCK=$(signoff_die_clock_$*) BLOCK_CLOCK_PORT=clk BLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  BLOCK_BUDGET=$(signoff_die_budgets_$(SIGNOFF_RUN))/$$master.budget.sdc \
	  nice openroad -no_init -exit flow/die/typical_view.tcl > $(call signoff_die_inputs,$*)/view_$$master.log 2>&1 \
	    || { echo "typical view of $$master failed, see $(call signoff_die_inputs,$*)/view_$$master.log" >&2; exit 1; }; \
	done
	PLATFORM_DIR=$(DIE_PLATFORM) STA_CORNER=typical STA_OUT=$(call signoff_die_inputs,$*)/sta \
	  STA_BUDGET=$(signoff_die_folder)/sta/$*/budget.tcl STA_DESIGN=$*_die \
	  STA_TOP_NETLIST=$(signoff_die_folder)/plan/verilog/$*_die.v STA_TOP_SPEF=$(signoff_die_folder)/die/$*/slow.spef \
	  STA_BLOCKS="$(foreach m,$(signoff_die_masters_$*),$(m) $(call signoff_die_hard,$(m))/6_final.v $(call signoff_die_hard,$(m))/6_final.spef)" \
	  nice sta -no_init -no_splash -exit flow/sta/flat_sta.tcl > $(call signoff_die_inputs,$*)/sta.log 2>&1 \
	    || { echo "typical flat sta of $* failed, see $(call signoff_die_inputs,$*)/sta.log" >&2; exit 1; }
	for copy in bare cover; do \
	  DIE_ODB=$(call signoff_die_routed,$*) DIE_BUMP_CELL=d2d_bump DIE_COPY=$$copy \
	  DIE_OUT_ODB=$(call signoff_die_inputs,$*)/$$copy.odb \
	  nice openroad -no_init -exit flow/die/signoff_odb.tcl > $(call signoff_die_inputs,$*)/$$copy.log 2>&1 \
	    || { echo "$$copy copy of the $* die failed, see $(call signoff_die_inputs,$*)/$$copy.log" >&2; exit 1; }; \
	done
	DIE_ODB=$(call signoff_die_routed,$*) SOURCES_OUT=$(call signoff_die_inputs,$*)/power_sources.toml \
	  nice openroad -python -exit flow/die/strap_sources.py > $(call signoff_die_inputs,$*)/sources.log 2>&1

# The extractor stops on a port pin inside a pad pin (ODB-0420), so timing reads a copy without the pads.
signoff_die_odb_timing = $(call signoff_die_inputs,$(1))/bare.odb
# signoff takes each pad, which has a signal pin, for a macro that no netlist of the die holds, so logic reads that copy too.
signoff_die_odb_logic = $(call signoff_die_inputs,$(1))/bare.odb
# A die routed before route.tcl kept the pad master's class is read from a copy with COVER BUMP set back.
signoff_die_odb_layout = $(firstword $(wildcard $(call signoff_die_inputs,$(1))/cover.odb) $(call signoff_die_routed,$(1)))

signoff_die_die = $(word 3,$(subst -, ,$(1)))
signoff_die_group = $(word 4,$(subst -, ,$(1)))

$(signoff_die_group_targets): $(signoff_rtl)
	nice signoff run signoff/$(signoff_stack)_$(call signoff_die_die,$@)_die.toml -j 1 --only $(call signoff_die_group,$@) \
	  -D run=$(SIGNOFF_RUN) -D folder=$(signoff_die_folder) \
	  -D odb=$(call signoff_die_odb_$(call signoff_die_group,$@),$(call signoff_die_die,$@)) \
	  --out build/signoff/$(signoff_tag)$(SIGNOFF_RUN)-$(call signoff_die_die,$@)_die-$(call signoff_die_group,$@) \
	  > $(call signoff_die_inputs,$(call signoff_die_die,$@))/signoff-$(call signoff_die_group,$@).log 2>&1; \
	  status=$$?; echo "$(signoff_tag)$(SIGNOFF_RUN) $(call signoff_die_die,$@) $(call signoff_die_group,$@): \
	  $$(tail -n 1 $(call signoff_die_inputs,$(call signoff_die_die,$@))/signoff-$(call signoff_die_group,$@).log)"; exit $$status
