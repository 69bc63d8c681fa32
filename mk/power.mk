# Power of the hardened masters with switching activity from a gate-level run of the stack testbench

POWER_FLOW := $(CURDIR)/flow/power
POWER_CORES ?= 3
POWER_PYTHON ?= python3
POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7
POWER_NAME ?= $(STACK)_$(notdir $(RUN))
POWER_OUT ?= $(abspath $(BUILD))/power/$(POWER_NAME)
POWER_SIM = $(POWER_OUT)/sim
POWER_CORNERS ?= typical slow fast
POWER_COMMANDS ?= 4000
# the testbench's own command mix, and OP alone
POWER_WINDOWS ?= mixed ops
power_plusargs_mixed =
power_plusargs_ops = +power_ops_only
POWER_ACTIVITY ?= 0.2

# testbench parameters follow the stack's masters
param_of = $(shell echo $($(1)_PARAMS) | awk '{ for (i = 1; i < NF; i += 2) if ($$i == "$(2)") print $$(i + 1) }')
power_tb_params = -GNUM_LANES=$(call param_of,lsu,NUM_LANES) -GREDUCED=$(call param_of,lane,REDUCED) \
  -GCHECK_BITS=$(call param_of,lane,CHECK_BITS) -GPERIOD=$(CLOCK_PERIOD_PS)

# partition copies of each die top, as "master instance" pairs
power_copies = $(shell awk '$$2 ~ /^u_/ && $$3 == "\050" { print $$1, $$2 }' $(RUN)/plan/verilog/$(1)_die.v)
power_die_of = $(firstword $(foreach die,$(DIES),$(if $(filter $(1),$(call power_copies,$(die))),$(die))))
power_instances = $(shell awk '$$1 == "$(1)" && $$2 ~ /^u_/ && $$3 == "\050" { print $$2 }' \
  $(foreach die,$(DIES),$(RUN)/plan/verilog/$(die)_die.v))
power_scope = tb_stack/u_stack/u_$(call power_die_of,$(1))
power_srams = $(sort $(foreach m,$(STACK_MASTERS),$($(m)_SRAMS)))
power_master = $(shell awk '$$2 == "$(1)" { print $$1 }' $(RUN)/plan/harden.txt)

.PHONY: power-a power power-sim power-saif power-blocks power-summary power-test

power-a:
	$(MAKE) --no-print-directory power STACK=stack_a

power:
	test -f $(RUN)/plan/harden.txt || { echo "power: $(RUN) has no plan/harden.txt" >&2; exit 2; }
	test -n "$(POWER_NAME)" && rm -rf $(POWER_OUT)
	mkdir -p $(POWER_OUT)
	$(MAKE) --no-print-directory power-sim
	$(MAKE) --no-print-directory power-saif
	$(MAKE) --no-print-directory -k -j$(POWER_CORES) power-blocks
	$(MAKE) --no-print-directory power-summary

# Cell models come from the typical Liberty files, so that every threshold
# flavour simulates.
#
# Verilator has two states and sees no edge on a reset that is low from time
# zero, so the copy of the stack holds both die resets high for the first
# picosecond. Otherwise no asynchronous-reset flop is ever reset.
#
# The platform's fakeram models OR the write data into the stored word. The
# RTL clears the word in its wrapper, and the copies used here write it alone.
#
# Most cells are named _NNNNN_, and Verilator leaves names that begin with an
# underscore out of the SAIF unless given --trace-underscore. The C++ of the
# flat netlist takes hours to compile at the default -Os, so it is compiled
# without optimisation, which costs little in a run of 8000 cycles.
power-sim:
	mkdir -p $(POWER_SIM)/lib
	for vt in R L SL; do \
	  for lib in $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$${vt}VT_TT_nldm_2*.lib*; do \
	    case $$lib in *.gz) zcat $$lib > $(POWER_SIM)/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(POWER_SIM)/lib/ ;; esac; \
	  done; \
	done
	yosys -q -l $(POWER_SIM)/cells.log \
	  -p "$$(for lib in $(POWER_SIM)/lib/*.lib; do printf 'read_liberty -ignore_miss_func %s; ' $$lib; done)" \
	  -p "write_verilog -noattr $(POWER_SIM)/cells.v"
	sed -e 's/_die #(.REDUCED(REDUCED), .CHECK_BITS(CHECK_BITS)) u_/_die u_/' \
	  -e 's/\.\(rst_core_n\|rst_mem_n\)(\(rst_core_n\|rst_mem_n\))/.\1(\2 | power_up)/' \
	  -e '/^  compute_die u_compute (/i\  logic power_up = 1;\n  initial #1 power_up = 0;\n' \
	  $(DIE_TOPS)/stack.sv > $(POWER_SIM)/stack.sv
	test $$(grep -c 'power_up' $(POWER_SIM)/stack.sv) -eq 4 && ! grep -q '_die #' $(POWER_SIM)/stack.sv \
	  || { echo "power: $(POWER_SIM)/stack.sv is not the expected edit of $(DIE_TOPS)/stack.sv" >&2; exit 1; }
	mkdir -p $(POWER_SIM)/models
	for ram in $(power_srams); do \
	  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	    $(POWER_PLATFORM)/verilog/$$ram.v > $(POWER_SIM)/models/$$ram.v; \
	  grep -q 'mem\[addr_in\] <= wd_in;' $(POWER_SIM)/models/$$ram.v \
	    || { echo "power: the write of $$ram.v is not the one expected" >&2; exit 1; }; \
	done
	verilator --binary --timing --trace-saif --trace-underscore -CFLAGS -O0 -j $(POWER_CORES) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ps/1ps --top-module tb_stack -Mdir $(POWER_SIM)/obj $(power_tb_params) \
	  $(CURDIR)/tests/cases/stack/rtl/stack_pkg.sv $(CURDIR)/tests/cases/stack/rtl/sram_1rw.sv $(POWER_SIM)/cells.v \
	  $(foreach r,$(power_srams),$(POWER_SIM)/models/$(r).v) \
	  $(foreach h,$(hardened_masters),$(call hardened_results,$(h))/6_final.v) \
	  $(foreach die,$(DIES),$(RUN)/plan/verilog/$(die)_die.v) $(POWER_SIM)/stack.sv \
	  $(CURDIR)/tests/cases/stack/tb/stack_ref.sv $(CURDIR)/tests/cases/stack/tb/tb_stack.sv \
	  > $(POWER_SIM)/build.log 2>&1 || { echo "power: verilator failed, see $(POWER_SIM)/build.log" >&2; exit 1; }
	for window in $(POWER_WINDOWS); do \
	  case $$window in mixed) plusargs="$(power_plusargs_mixed)" ;; ops) plusargs="$(power_plusargs_ops)" ;; \
	    *) echo "power: no traffic window $$window" >&2; exit 2 ;; esac; \
	  (cd $(POWER_SIM) && timeout 7200 ./obj/Vtb_stack +power_saif=$(POWER_SIM)/$$window.saif \
	    +power_commands=$(POWER_COMMANDS) $$plusargs > $(POWER_SIM)/$$window.log 2>&1) \
	    || { echo "power: gate-level run $$window failed, see $(POWER_SIM)/$$window.log" >&2; exit 1; }; \
	  grep -E '^(power window|[0-9]+ passed)' $(POWER_SIM)/$$window.log | sed "s/^/$$window: /"; \
	done

power-saif:
	for window in $(POWER_WINDOWS); do \
	  mkdir -p $(POWER_SIM)/$$window; \
	  $(POWER_PYTHON) $(POWER_FLOW)/saif_scope.py --saif $(POWER_SIM)/$$window.saif --log $(POWER_SIM)/$$window.log \
	    --period-ps $(CLOCK_PERIOD_PS) --window-out $(POWER_OUT)/$$window.window.txt \
	    $(foreach h,$(hardened_masters),$(foreach i,$(call power_instances,$(h)),\
	      --scope $(call power_scope,$(h))/$(i)=$(POWER_SIM)/$$window/$(i).saif)) || exit 1; \
	done

power-blocks: $(foreach h,$(hardened_masters),$(addprefix power-block-$(h)-,$(POWER_CORNERS)))

power-block-%: power_block = $(firstword $(subst -, ,$*))
power-block-%: power_corner = $(lastword $(subst -, ,$*))
power-block-%:
	mkdir -p $(POWER_OUT)/$(power_block)/$(power_corner)
	PLATFORM_DIR=$(POWER_PLATFORM) POWER_CORNER=$(power_corner) POWER_OUT=$(POWER_OUT)/$(power_block)/$(power_corner) \
	POWER_NETLIST=$(call hardened_results,$(power_block))/6_final.v POWER_DESIGN=$(power_block) \
	POWER_SDC=$(call hardened_results,$(power_block))/6_final.sdc \
	POWER_SPEF=$(call hardened_results,$(power_block))/6_final.spef POWER_ACTIVITY=$(POWER_ACTIVITY) \
	POWER_SAIFS="$(foreach w,$(POWER_WINDOWS),$(foreach i,$(call power_instances,$(power_block)),\
	  $(w) $(i) $(call power_scope,$(power_block))/$(i) $(POWER_SIM)/$(w)/$(i).saif))" \
	sta -no_init -no_splash -exit $(POWER_FLOW)/block_power.tcl > $(POWER_OUT)/$(power_block)/$(power_corner).log 2>&1 \
	  || { echo "power: $(power_block) at $(power_corner) failed, see $(POWER_OUT)/$(power_block)/$(power_corner).log" >&2; exit 1; }

power-summary:
	$(POWER_PYTHON) $(POWER_FLOW)/power_summary.py --run $(POWER_OUT) \
	  $(foreach c,$(POWER_CORNERS),--corner $(c)) $(foreach w,$(POWER_WINDOWS),--window $(w)) \
	  $(foreach h,$(hardened_masters),--copies $(h)=$(shell echo $(call power_instances,$(h)) | tr ' ' ,) \
	    --tile $(h)=$(shell echo $($(call power_master,$(h))_TILE_UM) | tr ' ' x))

power-test:
	$(POWER_PYTHON) $(POWER_FLOW)/test/run_tests.py
