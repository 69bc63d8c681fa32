# Die netlists against their RTL, and sign-off of a run's hardened blocks

EQUIV_FLOW := $(CURDIR)/flow/equiv
EQUIV_BUILD := $(abspath $(BUILD))/equiv
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_*_TT_nldm_*.lib.gz $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_*_TT_nldm_*.lib.gz))

# The stack follows from the run folder (build/die/stack_a/baseline,
# build/stack/stack_a/run), where a run of its own may add a suffix (stack_a_drop).
equiv_folder = $(firstword $(filter stack_%,$(subst /, ,$(RUN))))
equiv_stack = $(addprefix stack_,$(word 2,$(subst _, ,$(equiv_folder))))
equiv_out = $(EQUIV_BUILD)/$(subst /,_,$(patsubst $(abspath $(BUILD))/%,%,$(abspath $(RUN))))

.PHONY: equiv equiv-run equiv-test

#   make equiv RUN=build/die/stack_a/baseline
equiv:
	test -n "$(RUN)" || { echo "equiv: RUN is not set" >&2; exit 2; }
	test -n "$(or $(EQUIV_STACK),$(equiv_stack))" || { echo "equiv: no stack name in $(RUN); give EQUIV_STACK" >&2; exit 2; }
	$(MAKE) --no-print-directory equiv-run STACK=$(or $(EQUIV_STACK),$(equiv_stack)) RUN=$(abspath $(RUN))

# STACK is set on this level, so the stack's RTL, die tops and parameters are its own.
equiv-run:
	test -n "$(STACK_RTL)" || { echo "equiv: STACK_RTL is not set for $(STACK)" >&2; exit 2; }
	RUN=$(RUN) DIES="$(DIES)" EQUIV_OUT=$(equiv_out) EQUIV_RTL="$(STACK_RTL)" EQUIV_DIE_TOPS=$(DIE_TOPS) \
	EQUIV_SLANG_PARAMS="$(slang_params)" EQUIV_SRAM_MODELS="$(DIE_SRAM_MODELS)" \
	EQUIV_BUMPPLAN=$(STACK_DIR)/bumpplan.json EQUIV_LIBS="$(EQUIV_LIBS)" \
	  $(EQUIV_FLOW)/run_equiv.sh

equiv-test:
	EQUIV_LIBS="$(EQUIV_LIBS)" python3 $(EQUIV_FLOW)/test/run_tests.py --build $(EQUIV_BUILD)/test
	python3 $(EQUIV_FLOW)/test/points_tests.py --build $(EQUIV_BUILD)/test-points

# Sign-off of one run's blocks, side by side, one core each, outside CI:
#   make signoff-blocks SIGNOFF_RUN=baseline
#   make signoff-blocks SIGNOFF_RUN=planner
#   make signoff-blocks SIGNOFF_RUN=planner STACK=stack_b
#   make signoff-blocks SIGNOFF_RUN=planner_drop STACK=stack_b    (after make drop-b)
SIGNOFF_RUN ?= baseline
SIGNOFF_GROUPS ?= timing,layout,decks,logic

# Sign-off takes stack A unless STACK is given on the command line or in the
# environment, because the default STACK of the other targets is the CI stack.
signoff_stack := $(if $(filter command environment,$(firstword $(origin STACK))),$(STACK),stack_a)

# Stack A's folders and logs keep their names, and other stacks' begin with the stack.
signoff_tag = $(if $(filter stack_a,$(signoff_stack)),,$(signoff_stack)-)

signoff_blocks_baseline = build/die/$(signoff_stack)/baseline/blocks
signoff_budgets_baseline = build/die/$(signoff_stack)/baseline/budgets
signoff_blocks_planner = build/stack/$(signoff_stack)/blocks
signoff_budgets_planner = build/stack/$(signoff_stack)/plan/sdc
signoff_blocks_edge = build/stack/$(signoff_stack)_edge/blocks
signoff_budgets_edge = build/stack/$(signoff_stack)_edge/plan/sdc
signoff_blocks_baseline_drop = build/die/$(signoff_stack)/baseline_drop/blocks
signoff_budgets_baseline_drop = build/die/$(signoff_stack)/baseline_drop/budgets
signoff_blocks_planner_drop = build/stack/$(signoff_stack)_drop/blocks
signoff_budgets_planner_drop = build/stack/$(signoff_stack)_drop/plan/sdc

# Each run's lane_ft is the lane inside that run's own wrapper.
signoff_config_baseline_lane_ft = signoff/$(signoff_stack)_lane.toml -D rtl=$(signoff_stack)_baseline_lane_ft
signoff_config_planner_lane_ft = signoff/$(signoff_stack)_lane.toml -D rtl=$(signoff_stack)_lane_ft
signoff_config_baseline_drop_lane_ft = signoff/$(signoff_stack)_lane.toml -D rtl=$(signoff_stack)_baseline_drop_lane_ft
signoff_config_planner_drop_lane_ft = signoff/$(signoff_stack)_lane.toml -D rtl=$(signoff_stack)_planner_drop_lane_ft
signoff_config_baseline_drop_bank = signoff/$(signoff_stack)_bank.toml -D rtl=$(signoff_stack)_drop_bank
signoff_config_planner_drop_bank = $(signoff_config_baseline_drop_bank)
signoff_config = $(or $(signoff_config_$(SIGNOFF_RUN)_$(1)),signoff/$(signoff_stack)_$(1).toml)

# signoff elaborates a block with the defaults of its RTL, and a design file
# cannot override them. Stack B's lsu has five lanes where lsu.sv has four, so
# the design files of its lsu and compute die read a copy with that default.
# After the netlist drop every lane link has check bits, so the drop runs'
# design files read copies of lane.sv and bank.sv with CHECK_BITS=1.
signoff_rtl_stack_b = build/signoff/stack_b-rtl/lsu.sv
signoff_rtl_drop = build/signoff/drop-rtl/lane.sv build/signoff/drop-rtl/bank.sv
signoff_rtl = $(signoff_rtl_$(signoff_stack)) $(if $(filter %_drop,$(SIGNOFF_RUN)),$(signoff_rtl_drop))

build/signoff/stack_b-rtl/lsu.sv: tests/cases/stack/rtl/lsu.sv
	mkdir -p $(@D)
	sed 's/^\(  parameter int NUM_LANES = \)[0-9]*,$$/\15,/' $< > $@.new
	test "$$(grep -c '^  parameter int NUM_LANES = 5,$$' $@.new)" = 1 \
	  || { echo "$@: no default of NUM_LANES to set in $<" >&2; rm -f $@.new; exit 1; }
	mv $@.new $@

$(signoff_rtl_drop): build/signoff/drop-rtl/%.sv: tests/cases/stack/rtl/%.sv
	mkdir -p $(@D)
	sed 's/^\(  parameter int CHECK_BITS = \)[0-9]*,$$/\11,/' $< > $@.new
	test "$$(grep -c '^  parameter int CHECK_BITS = 1,$$' $@.new)" = 1 \
	  || { echo "$@: not exactly one default of CHECK_BITS to set in $<" >&2; rm -f $@.new; exit 1; }
	mv $@.new $@

signoff_blocks = $(addprefix signoff-block-,lsu lane_ft bank)

.PHONY: signoff-blocks $(signoff_blocks)
signoff-blocks:
	test -n "$(signoff_blocks_$(SIGNOFF_RUN))" \
	  || { echo "signoff-blocks: SIGNOFF_RUN is baseline, planner, baseline_drop or planner_drop, not $(SIGNOFF_RUN)" >&2; exit 2; }
	$(MAKE) --no-print-directory -j3 $(signoff_blocks)

$(signoff_blocks): signoff-block-%: $(signoff_rtl)
	mkdir -p $(EQUIV_BUILD)/logs
	signoff run $(call signoff_config,$*) -j 1 --only $(SIGNOFF_GROUPS) \
	  -D blocks=$(signoff_blocks_$(SIGNOFF_RUN)) -D hardened=$* \
	  -D budget=$(signoff_budgets_$(SIGNOFF_RUN))/$*.budget.sdc \
	  --out build/signoff/$(signoff_tag)$(SIGNOFF_RUN)-$* > $(EQUIV_BUILD)/logs/signoff-$(signoff_tag)$(SIGNOFF_RUN)-$*.log 2>&1; \
	  status=$$?; tail -n 1 $(EQUIV_BUILD)/logs/signoff-$(signoff_tag)$(SIGNOFF_RUN)-$*.log; exit $$status

# Points that a block's rtl check left to random cycles, decided without the
# check's conflict limit, outside CI:
#   make equiv-points SIGNOFF_RUN=edge
#   make equiv-points SIGNOFF_RUN=baseline POINTS_BLOCKS=/elsewhere/blocks
#   make equiv-points SIGNOFF_RUN=planner_drop STACK=stack_b
POINTS_BLOCK ?= bank
POINTS_BLOCKS ?= $(signoff_blocks_$(SIGNOFF_RUN))
points_name = $(signoff_tag)$(SIGNOFF_RUN)-$(POINTS_BLOCK)-points

.PHONY: equiv-points
equiv-points: $(signoff_rtl)
	test -n "$(POINTS_BLOCKS)" || { echo "equiv-points: no blocks of a run named $(SIGNOFF_RUN); give POINTS_BLOCKS" >&2; exit 2; }
	mkdir -p $(EQUIV_BUILD)/logs
	signoff run $(call signoff_config,$(POINTS_BLOCK)) -j 1 --only rtl \
	  -D blocks=$(POINTS_BLOCKS) -D hardened=$(POINTS_BLOCK) \
	  --out build/signoff/$(points_name) > $(EQUIV_BUILD)/logs/signoff-$(points_name).log 2>&1; \
	  status=$$?; tail -n 1 $(EQUIV_BUILD)/logs/signoff-$(points_name).log; exit $$status
	python3 $(EQUIV_FLOW)/decide_points.py build/signoff/$(points_name)/rtl --work $(EQUIV_BUILD)/points/$(points_name) \
	  > $(EQUIV_BUILD)/logs/decide-$(points_name).log 2>&1; \
	  status=$$?; cat $(EQUIV_BUILD)/logs/decide-$(points_name).log; exit $$status
