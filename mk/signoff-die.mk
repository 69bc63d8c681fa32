# signoff on the planner's compute die top, with its partitions as hardened blocks
#   make signoff-die                 inputs, then the timing, logic and layout groups
#   make signoff-die-inputs          GDS, typical views, typical flat STA and database copies only
# The die top's inputs come from a planner run of stack A under build/stack/stack_a
# (a link to another clone serves too). No deck runs on the die GDS.

SIGNOFF_DIE_STACK = build/stack/stack_a
SIGNOFF_DIE_OUT = build/dietop
SIGNOFF_DIE_CONFIG = signoff/stack_a_compute_die.toml
signoff_die_run = $(SIGNOFF_DIE_STACK)/run
signoff_die_blocks = $(SIGNOFF_DIE_STACK)/blocks/stack_a
signoff_die_masters = lsu lane_ft
signoff_die_hard = $(signoff_die_blocks)/$(1)/results/asap7/$(1)/hard
SIGNOFF_DIE_GROUPS = timing logic layout

.PHONY: signoff-die signoff-die-inputs

signoff-die-inputs:
	mkdir -p $(SIGNOFF_DIE_OUT)/gds $(SIGNOFF_DIE_OUT)/views $(SIGNOFF_DIE_OUT)/compute $(SIGNOFF_DIE_OUT)/sta/compute
	DIE_ODB=$(signoff_die_run)/die/compute/2_route.odb DIE_DEF=$(SIGNOFF_DIE_OUT)/gds/compute_die.def \
	  openroad -no_init -exit flow/die/write_def.tcl > $(SIGNOFF_DIE_OUT)/gds/def.log 2>&1
	$(PYTHON_EXE) flow/die/stream.py --def $(SIGNOFF_DIE_OUT)/gds/compute_die.def --top compute_die \
	  --tech $(DIE_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(DIE_PLATFORM)/lef/asap7_tech_1x_201209.lef --lef $(DIE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(foreach m,$(signoff_die_masters),--lef $(call signoff_die_hard,$(m))/$(m).lef --gds $(call signoff_die_hard,$(m))/6_final.gds) \
	  --lef $(signoff_die_run)/die/compute/d2d_bump.lef \
	  --out $(SIGNOFF_DIE_OUT)/gds/compute_die.gds --bump-out $(SIGNOFF_DIE_OUT)/gds/d2d_bump.gds
	for master in $(signoff_die_masters); do \
	  VIEW_RESULTS=$(signoff_die_blocks)/$$master/results/asap7/$$master/hard VIEW_DESIGN=$$master \
	  VIEW_SRAMS=fakeram7_256x32 VIEW_OUT=$(SIGNOFF_DIE_OUT)/views PLATFORM_DIR=$(DIE_PLATFORM) \
	  BLOCK_SDC=flow/block/block.sdc BLOCK_CLOCK=clk_core BLOCK_CLOCK_PORT=clk BLOCK_PERIOD_PS=1250 \
	  BLOCK_BUDGET=$(SIGNOFF_DIE_STACK)/plan/sdc/$$master.budget.sdc \
	  openroad -no_init -exit flow/die/typical_view.tcl > $(SIGNOFF_DIE_OUT)/views/$$master.log 2>&1 \
	    || { echo "typical view of $$master failed, see $(SIGNOFF_DIE_OUT)/views/$$master.log" >&2; exit 1; }; \
	done
	PLATFORM_DIR=$(DIE_PLATFORM) STA_CORNER=typical STA_OUT=$(SIGNOFF_DIE_OUT)/sta/compute/typical \
	  STA_BUDGET=$(signoff_die_run)/sta/compute/budget.tcl STA_DESIGN=compute_die \
	  STA_TOP_NETLIST=$(signoff_die_run)/plan/verilog/compute_die.v STA_TOP_SPEF=$(signoff_die_run)/die/compute/slow.spef \
	  STA_BLOCKS="$(foreach m,$(signoff_die_masters),$(m) $(call signoff_die_hard,$(m))/6_final.v $(call signoff_die_hard,$(m))/6_final.spef)" \
	  sta -no_init -no_splash -exit flow/sta/flat_sta.tcl > $(SIGNOFF_DIE_OUT)/sta/compute/typical.log 2>&1
	DIE_ODB=$(signoff_die_run)/die/compute/2_route.odb DIE_BUMP_CELL=d2d_bump DIE_DETACH=1 DIE_BUMP_CLASS= \
	  DIE_OUT_ODB=$(SIGNOFF_DIE_OUT)/compute/2_route_detached.odb \
	  openroad -no_init -exit flow/die/signoff_odb.tcl > $(SIGNOFF_DIE_OUT)/compute/detached.log 2>&1
	DIE_ODB=$(signoff_die_run)/die/compute/2_route.odb DIE_BUMP_CELL=d2d_bump DIE_DETACH=0 DIE_BUMP_CLASS=COVER_BUMP \
	  DIE_OUT_ODB=$(SIGNOFF_DIE_OUT)/compute/2_route_cover.odb \
	  openroad -no_init -exit flow/die/signoff_odb.tcl > $(SIGNOFF_DIE_OUT)/compute/cover.log 2>&1
	DIE_ODB=$(signoff_die_run)/die/compute/2_route.odb SOURCES_OUT=$(SIGNOFF_DIE_OUT)/compute/power_sources.toml \
	  openroad -python -exit flow/die/strap_sources.py > $(SIGNOFF_DIE_OUT)/compute/sources.log 2>&1

# Each group reads the database it can: timing the copy with the signal pads
# off their nets (ODB-0420), layout the copy with the pad master as COVER BUMP,
# logic the routed database itself.
signoff_die_args_timing = -D odb=$(SIGNOFF_DIE_OUT)/compute/2_route_detached.odb
signoff_die_args_layout = -D odb=$(SIGNOFF_DIE_OUT)/compute/2_route_cover.odb -D bump_lef=flow/common/d2d_bump.lef
signoff_die_args_logic =

signoff-die: signoff-die-inputs
	status=0; \
	for group in $(SIGNOFF_DIE_GROUPS); do \
	  case $$group in \
	    timing) args="$(signoff_die_args_timing)";; \
	    layout) args="$(signoff_die_args_layout)";; \
	    *) args="";; \
	  esac; \
	  signoff run $(SIGNOFF_DIE_CONFIG) -j 3 --only $$group $$args --out build/signoff/compute_die-$$group \
	    > $(SIGNOFF_DIE_OUT)/signoff-$$group.log 2>&1 || status=1; \
	  tail -n 1 $(SIGNOFF_DIE_OUT)/signoff-$$group.log; \
	done; \
	exit $$status
