# Die-top assembly, baseline, flat STA and interface length

DIE_FLOW := $(CURDIR)/flow/die
DIE_BUILD := $(abspath $(BUILD))/die
DIE_CORES ?= 4
DIE_PYTHON ?= python3
DIE_PLATFORM := $(FLOW_HOME)/platforms/asap7
BUMP_LEF := $(CURDIR)/flow/common/d2d_bump.lef
SEED ?=
RUN ?= $(DIE_BUILD)/$(STACK)/baseline$(if $(SEED),_seed$(SEED))
# Each die top is named DIE_die in the stack RTL.
DIES ?= compute memory

# Die tops come from the stack generator; the lane count follows the stack.
DIE_TOPS_stack_a = $(CURDIR)/tests/cases/stack/tops/lanes4
DIE_TOPS_stack_b = $(CURDIR)/tests/cases/stack/tops/lanes5
DIE_TOPS_stack_ci = $(CURDIR)/tests/cases/stack/tops/lanes2
DIE_TOPS ?= $(DIE_TOPS_$(STACK))
DIE_PARAMS ?= $(lane_PARAMS)
# The die tops are elaborated with the platform's SRAM models, whose insides do not matter here.
DIE_SRAM_MODELS = $(foreach r,$(sort $(foreach m,$(STACK_MASTERS),$($(m)_SRAMS))),$(DIE_PLATFORM)/verilog/$(r).v)
slang_params = $(shell echo $(DIE_PARAMS) | awk '{ for (i = 1; i < NF; i += 2) printf "-G %s=%s ", $$i, $$(i + 1) }')

hardened_results = $(RUN)/blocks/$(STACK)/$(1)/results/asap7/$(1)/hard
hardened_masters = $(shell awk '{ print $$2 }' $(RUN)/plan/harden.txt 2>/dev/null)
die_masters = $(shell $(DIE_PYTHON) -c 'import json,sys; print(" ".join(sorted({i["master"] for i in json.load(open(sys.argv[1]))["instances"]})))' $(STACK_DIR)/$(1).placement.json)
hardened_as = $(shell awk '$$1 == "$(1)" { print $$2 }' $(RUN)/plan/harden.txt)

.PHONY: baseline-a sta-a length-a clock-check-a baseline-b sta-b length-b clock-check-b baseline baseline-plan baseline-blocks die-tops sta length clock-check tree-figures die-test

baseline-a:
	$(MAKE) --no-print-directory baseline STACK=stack_a

sta-a:
	$(MAKE) --no-print-directory sta STACK=stack_a

length-a:
	$(MAKE) --no-print-directory length STACK=stack_a

clock-check-a:
	$(MAKE) --no-print-directory clock-check STACK=stack_a

baseline-b:
	$(MAKE) --no-print-directory baseline STACK=stack_b

sta-b:
	$(MAKE) --no-print-directory sta STACK=stack_b

length-b:
	$(MAKE) --no-print-directory length STACK=stack_b

clock-check-b:
	$(MAKE) --no-print-directory clock-check STACK=stack_b

baseline: baseline-plan baseline-blocks die-tops
# The baseline's die-top router stops after 20 passes, and a stack may set
# another limit in its flow.mk. At 2560 nm the baseline's compute die top of
# stack A still had 4981 markers after five passes, about five minutes each.
BASELINE_DIE_DROUTE_END_ITER ?= 20
baseline: DIE_DROUTE_END_ITER = $(BASELINE_DIE_DROUTE_END_ITER)

# Each flow's clock estimate takes the tree insertion of its own blocks: the
# baseline's from clock_trees.baseline.json where the stack has one, else from
# the stack's clock_trees.json, which the planner reads.
BASELINE_TREES = $(firstword $(wildcard $(STACK_DIR)/clock_trees.baseline.json) $(STACK_DIR)/clock_trees.json)

# Bump assignment in signal order, the lane wrapper and the rewritten die tops
baseline-plan:
	test -n "$(STACK_RTL)" || { echo "baseline: STACK_RTL is not set for $(STACK)" >&2; exit 2; }
	test -d "$(DIE_TOPS)" || { echo "baseline: no die tops for $(STACK)" >&2; exit 2; }
	mkdir -p $(RUN)/plan
	for die in $(DIES); do \
	  yosys -q -l $(RUN)/plan/yosys_$$die.log \
	    -p "read_slang --keep-hierarchy --top $${die}_die $(slang_params) $(DIE_SRAM_MODELS) $(STACK_RTL) $(DIE_TOPS)/$${die}_die.sv" \
	    -p "hierarchy -top $${die}_die" \
	    -p "proc; opt_clean; write_json $(RUN)/plan/$${die}_die.json" || exit 1; \
	done
	$(DIE_PYTHON) flow/stack/clock_estimate.py --bumpplan $(STACK_DIR)/bumpplan.json \
	  --placements $(foreach die,$(DIES),$(STACK_DIR)/$(die).placement.json) \
	  --trees $(BASELINE_TREES) --out $(RUN)/plan/clocks.json
	$(DIE_PYTHON) flow/baseline/baseline_plan.py --bumpplan $(STACK_DIR)/bumpplan.json --clocks $(RUN)/plan/clocks.json \
	  $(foreach die,$(DIES),--placement $(die)=$(STACK_DIR)/$(die).placement.json \
	    --netlist $(die)=$(RUN)/plan/$(die)_die.json) \
	  $(foreach m,$(sort $(foreach die,$(DIES),$(call die_masters,$(die)))),\
	    --master-size $(m)=$(shell echo $($(m)_TILE_UM) | awk '{ printf "%d,%d", $$1 * 1000 + 0.5, $$2 * 1000 + 0.5 }') \
	    --master-params $(m)="$($(m)_PARAMS)") \
	  --tech-lef $(DIE_PLATFORM)/lef/asap7_tech_1x_201209.lef --bump-lef $(BUMP_LEF) --out $(RUN)/plan

# Each master alone with the stock pin placer on an M7 slot pattern, all side
# by side, each with the even-split budget of its die. A master with a
# feedthrough wrapper is hardened from its own synthesized netlist followed by
# the wrapper's gate-level form, as the planner's flow hardens its wrapper, so
# that both flows time the same logic. BASELINE_MASTERS, when set, hardens
# only the masters it names (the rerun-noise rebuilds).
BASELINE_MASTERS ?=
baseline_selected = [ -z "$(BASELINE_MASTERS)" ] || echo " $(BASELINE_MASTERS) " | grep -q " $$master " || continue;

# After a netlist drop, a master that BASELINE_KEEP names and whose budget file
# equals the one of BASELINE_PREVIOUS is taken from that run (a copy).
BASELINE_PREVIOUS ?=
BASELINE_KEEP ?=
baseline_kept = \
  if [ -n "$(BASELINE_PREVIOUS)" ] && echo " $(BASELINE_KEEP) " | grep -q " $$master " \
     && [ -s $(BASELINE_PREVIOUS)/blocks/$(STACK)/$$hardened/results/asap7/$$hardened/hard/6_final.odb ] \
     && cmp -s $(RUN)/budgets/$$hardened.budget.sdc $(BASELINE_PREVIOUS)/budgets/$$hardened.budget.sdc; then \
    for folder in results logs objects reports; do \
      rm -rf $(RUN)/blocks/$(STACK)/$$hardened/$$folder/asap7/$$hardened/hard; \
      [ ! -d $(BASELINE_PREVIOUS)/blocks/$(STACK)/$$hardened/$$folder/asap7/$$hardened/hard ] || { \
        mkdir -p $(RUN)/blocks/$(STACK)/$$hardened/$$folder/asap7/$$hardened; \
        cp -a $(BASELINE_PREVIOUS)/blocks/$(STACK)/$$hardened/$$folder/asap7/$$hardened/hard \
          $(RUN)/blocks/$(STACK)/$$hardened/$$folder/asap7/$$hardened/hard; }; \
    done; \
    echo "$$hardened is kept from $(BASELINE_PREVIOUS), its parameters and budget unchanged" > $(RUN)/block_$$hardened.log; \
    continue; \
  fi;

# The flow below redoes a stage when an input is newer than its result, so a
# budget or netlist written again with the same content keeps its old file
# and date: FILE.new replaces FILE only when the two differ.
keep_if_same = if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi

baseline-blocks:
	mkdir -p $(RUN)/budgets
	while read master hardened wrapper; do \
	  die=$$(for d in $(DIES); do grep -q "\"master\": \"$$master\"" $(STACK_DIR)/$$d.placement.json && echo $$d; done | head -1); \
	  $(DIE_PYTHON) flow/baseline/budget_sdc.py --baseline $(RUN)/plan/baseline.json \
	    --bumpplan $(STACK_DIR)/bumpplan.json --die $$die --netlist $(RUN)/plan/$${die}_die.json \
	    --master $$master --hardened $$hardened $$( [ "$$wrapper" = - ] || echo --wrapper $(RUN)/plan/$$wrapper ) \
	    --out $(RUN)/budgets/$$hardened.budget.sdc.new || exit 1; \
	  $(call keep_if_same,$(RUN)/budgets/$$hardened.budget.sdc); \
	done < $(RUN)/plan/harden.txt
	mkdir -p $(RUN)/netlists
	pids=""; \
	while read master hardened wrapper; do \
	  $(baseline_selected) \
	  $(baseline_kept) \
	  ( set -e; \
	    netlist=; \
	    if [ "$$wrapper" != - ]; then \
	      $(MAKE) --no-print-directory block-synth STACK=$(STACK) MASTER=$$master \
	        FLOW_BLOCK_BUILD=$(RUN)/blocks FLOW_BLOCK_CORES=$(DIE_CORES); \
	      netlist=$(RUN)/netlists/$$hardened.netlist.v; \
	      cat $(RUN)/blocks/$(STACK)/$$master/results/asap7/$$master/floorplan/1_2_yosys.v \
	        $(RUN)/plan/$${wrapper%.v}.netlist.v > $$netlist.new; \
	      $(call keep_if_same,$$netlist); \
	    fi; \
	    OR_SEED=$(SEED) BASELINE_SLOT_COLUMN_NM=$(BASELINE_SLOT_COLUMN_NM) \
	    PRE_GLOBAL_PLACE_TCL=$(CURDIR)/flow/baseline/tie_pins.tcl \
	    $(MAKE) --no-print-directory block-harden STACK=$(STACK) MASTER=$$master HARDENED=$$hardened \
	      $${netlist:+floorplan_netlist=$$netlist} \
	      PINS=$(CURDIR)/flow/baseline/place_pins.tcl BUDGET=$(RUN)/budgets/$$hardened.budget.sdc \
	      FLOW_BLOCK_BUILD=$(RUN)/blocks FLOW_BLOCK_CORES=$(DIE_CORES) ) > $(RUN)/block_$$hardened.log 2>&1 & \
	  pids="$$pids $$!:$$hardened"; \
	done < $(RUN)/plan/harden.txt; \
	status=0; \
	for entry in $$pids; do \
	  wait $${entry%%:*} || { echo "block $${entry#*:} failed, see $(RUN)/block_$${entry#*:}.log" >&2; status=1; }; \
	done; \
	exit $$status

# Partitions, bumps and the supply grid, then routing and extraction of each
# die top. The dies run side by side, DIE_CORES threads each. A die top whose
# detailed router has not converged by DIE_DROUTE_END_ITER passes (empty: the
# router's own limit) stops there with its markers counted in route.summary.
DIE_DROUTE_END_ITER ?=
die-tops:
	pids=""; \
	for die in $(DIES); do \
	  mkdir -p $(RUN)/die/$$die; \
	  ( for step in floorplan route extract; do \
	    PLATFORM_DIR=$(DIE_PLATFORM) DIE_OUT=$(RUN)/die/$$die OR_SEED=$(SEED) \
	    DIE_DROUTE_END_ITER=$(DIE_DROUTE_END_ITER) \
	    DIE_DESIGN=$${die}_die DIE_NETLIST=$(RUN)/plan/verilog/$${die}_die.v \
	    DIE_PLACEMENT=$(STACK_DIR)/$$die.placement.json DIE_BUMPPLAN=$(STACK_DIR)/bumpplan.json \
	    DIE_BUMPMAP=$(RUN)/plan/bumpmaps/$$die.bmap DIE_BUMP_LEF=$(BUMP_LEF) \
	    DIE_BLOCK_LEFS="$(foreach h,$(hardened_masters),$(call hardened_results,$(h))/$(h).lef)" \
	    openroad -exit -no_init -threads $(DIE_CORES) $(DIE_FLOW)/$$step.tcl \
	      > $(RUN)/die/$$die/$$step.log 2>&1 \
	      || { echo "die top $$die: $$step failed, see $(RUN)/die/$$die/$$step.log" >&2; exit 1; }; \
	  done ) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for die in $(DIES); do \
	  echo "$$die:"; cat $(RUN)/die/$$die/route.summary 2>/dev/null || status=1; \
	done; \
	exit $$status

# Flat STA, one session a die and corner
STA_BUDGET_SOURCE = $(if $(wildcard $(RUN)/plan/baseline.json),--baseline $(RUN)/plan/baseline.json,--decisions $(RUN)/plan/decisions.json)

sta:
	for die in $(DIES); do \
	  mkdir -p $(RUN)/sta/$$die; \
	  $(DIE_PYTHON) flow/sta/port_budget.py --bumpplan $(STACK_DIR)/bumpplan.json --die $$die \
	    $(STA_BUDGET_SOURCE) --out $(RUN)/sta/$$die/budget.tcl || exit 1; \
	  for corner in slow fast; do \
	    PLATFORM_DIR=$(DIE_PLATFORM) STA_CORNER=$$corner STA_OUT=$(RUN)/sta/$$die/$$corner \
	    STA_BUDGET=$(RUN)/sta/$$die/budget.tcl STA_DESIGN=$${die}_die \
	    STA_TOP_NETLIST=$(RUN)/plan/verilog/$${die}_die.v STA_TOP_SPEF=$(RUN)/die/$$die/$$corner.spef \
	    STA_BLOCKS="$(foreach h,$(hardened_masters),$(h) $(call hardened_results,$(h))/6_final.v $(call hardened_results,$(h))/6_final.spef)" \
	    sta -no_init -no_splash -exit flow/sta/flat_sta.tcl > $(RUN)/sta/$$die/$$corner.log 2>&1 \
	      || { echo "flat sta $$die $$corner failed, see $(RUN)/sta/$$die/$$corner.log" >&2; exit 1; }; \
	    grep -E "^(corner|bond_ports|interface|internal|package)" $(RUN)/sta/$$die/$$corner/summary.txt | sed "s/^/$$die /"; \
	  done; \
	done

# Routed length of every net from each bump to its registers
# Routed clock arrivals of both dies against the skew the budgets allowed
clock-check:
	$(DIE_PYTHON) flow/sta/check_clock.py --bumpplan $(STACK_DIR)/bumpplan.json --plan $(RUN)/plan \
	  --sta $(RUN)/sta --estimate $(RUN)/plan/clocks.json --out $(RUN)/sta/clocks.routed.json

# Tree insertion of each master on a run's routed blocks, at every root ramp
# of the stack's clock tree file, written as a new tree file that keeps the
# starting file's uncertainty, die wire and driver:
#   make tree-figures STACK=stack_a TREE_SOURCE="baseline run of commit ..."
# The planner's chain keeps its blocks elsewhere:
#   make tree-figures STACK=stack_a RUN=build/stack/stack_a/trees-run \
#     TREE_HARDEN=build/stack/stack_a/harden.txt TREE_BLOCKS=build/stack/stack_a/blocks/stack_a
TREE_SOURCE ?= $(RUN)
TREE_START ?= $(STACK_DIR)/clock_trees.json
TREE_HARDEN ?= $(RUN)/plan/harden.txt
TREE_BLOCKS ?= $(RUN)/blocks/$(STACK)

tree-figures:
	test -f $(TREE_HARDEN) || { echo "tree-figures: no $(TREE_HARDEN)" >&2; exit 2; }
	mkdir -p $(RUN)/trees
	transitions="$$($(DIE_PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["root_ramp"]["transition_ps"])' $(TREE_START))"; \
	while read master hardened wrapper; do \
	  for corner in slow fast; do \
	    PLATFORM_DIR=$(DIE_PLATFORM) TREE_CORNER=$$corner TREE_DESIGN=$$hardened TREE_TRANSITIONS="$$transitions" \
	    TREE_NETLIST=$(TREE_BLOCKS)/$$hardened/results/asap7/$$hardened/hard/6_final.v \
	    TREE_SPEF=$(TREE_BLOCKS)/$$hardened/results/asap7/$$hardened/hard/6_final.spef \
	    TREE_CLOCK_PORT=$$(for entry in $(foreach m,$(STACK_MASTERS),$(m)=$($(m)_CLOCK_PORT)); do \
	      [ "$${entry%%=*}" = "$$master" ] && echo $${entry#*=}; done) \
	    sta -no_init -no_splash -exit flow/sta/tree_insertion.tcl > $(RUN)/trees/$${hardened}_$$corner.log 2>&1 \
	      || { echo "tree insertion of $$hardened at $$corner failed, see $(RUN)/trees/$${hardened}_$$corner.log" >&2; exit 1; }; \
	  done; \
	done < $(TREE_HARDEN)
	$(DIE_PYTHON) flow/sta/tree_figures.py --trees $(TREE_START) --harden $(TREE_HARDEN) \
	  --logs $(RUN)/trees --source "$(TREE_SOURCE)" --out $(RUN)/trees/clock_trees.json

length:
	total=0; \
	for die in $(DIES); do \
	  mkdir -p $(RUN)/length; \
	  LENGTH_OUT=$(RUN)/length/$$die LENGTH_TOP_ODB=$(RUN)/die/$$die/2_route.odb \
	  LENGTH_BUMPPLAN=$(STACK_DIR)/bumpplan.json \
	  LENGTH_BLOCKS="$(foreach h,$(hardened_masters),$(h) $(call hardened_results,$(h))/6_final.odb)" \
	  openroad -python -exit flow/sta/interface_length.py > $(RUN)/length/$$die.log 2>&1 \
	    || { echo "interface length $$die failed, see $(RUN)/length/$$die.log" >&2; exit 1; }; \
	  grep interface_length_um $(RUN)/length/$$die/length.txt | sed "s/^/$$die /"; \
	  total=$$(awk -v t=$$total '/^interface_length_um/ { print t + $$2 }' $(RUN)/length/$$die/length.txt); \
	done; \
	echo "total interface_length_um $$total"

# Baseline plan checks on the small two-lane stack
die-test:
	$(DIE_PYTHON) flow/baseline/test/run_tests.py
