# ------------------------------------------------------------------
# own.mk
# Project checks beside sign-off
# ------------------------------------------------------------------

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Spare cells that a metal-only ECO used, listed one a line; empty when
# no spare is used
SPARES_USED ?=
export SPARES_USED

# Names start with OWN_ or a check's name, so that the Makefile can
# include this file
OWN_SCRIPTS     := scripts/own
OWN_CASES       := tests/cases/own
OWN_OUT         := build/checks
OWN_RESULTS     := build/flow/results/ihp-sg13g2/srp/base
OWN_DESIGN      := design.json
OWN_SIGNOFF     := build/signoff/srp

OWN_OPENROAD    := openroad -no_splash -threads 4 -exit
OWN_VERILATOR   := verilator --binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP
OWN_ICARUS      := iverilog -g2012 -gsupported-assertions -DFUNCTIONAL

OWN_PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
OWN_TECH_LEF    := $(OWN_PLATFORM)/lef/sg13g2_tech.lef
OWN_LIBERTY     := $(OWN_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
OWN_KIT_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
OWN_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                     RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

own_design_list  = $(shell python3 -c 'import json; d = json.load(open("$(OWN_DESIGN)")); print(" ".join($(1)))')
OWN_RTL_FILES   := $(call own_design_list,d["files"])
OWN_BENCH_FILES := $(call own_design_list,d["bench"]["files"])

# Newest stage database, and signoff's corner names
OWN_NEWEST_DB   := $(firstword $(wildcard $(OWN_RESULTS)/6_final.odb $(OWN_RESULTS)/4_cts.odb $(OWN_RESULTS)/3_3_place_gp.odb))
OWN_SPEF_slow   := $(OWN_SIGNOFF)/parasitics/slow_1p08V_125C.spef
OWN_SPEF_typ    := $(OWN_SIGNOFF)/parasitics/typ_1p20V_25C.spef
OWN_SPEF_fast   := $(OWN_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

OWN_CHECKS      := scan-shift xprop-rtl xprop-netlist clock-tree utilization power-ratios current-density antenna-ratios
OWN_REJECTS     := $(addsuffix -rejects,scan-shift xprop clock-tree utilization power-ratios current-density antenna)

.PHONY: own-checks own-rejects $(OWN_CHECKS) $(OWN_REJECTS) scan-shift-case xprop-unreset current-density-case FORCE

# Every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f scripts/own.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL ($$failed )"; exit 1; fi; \
	echo "own-checks: PASS"

own-rejects:
	@failed=""; \
	for check in $(OWN_REJECTS); do \
	  $(MAKE) --no-print-directory -f scripts/own.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-rejects: FAIL ($$failed )"; exit 1; fi; \
	echo "own-rejects: PASS"

# ------------------------------------------------------------------
# Models and netlists
# ------------------------------------------------------------------

# Two-state cells for Verilator; the clock gate comes from its own model
$(OWN_OUT)/models/cells.v: $(OWN_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Icarus 13 stops on the kit models' ifnone paths, which carry only
# timing, so a copy without them is simulated. Its flops also take the
# new value of a flop clocked earlier on the same edge behind a
# zero-delay tree, so every flop and latch output gets 10 ps.
$(OWN_OUT)/models/kit_cells.v: $(OWN_KIT_CELLS)/sg13g2_stdcell.v scripts/own.mk
	@mkdir -p $(@D)
	sed -e '/ifnone/d' \
	    -e 's/buf (Q, int_fwire_IQ);/buf #0.01 (Q, int_fwire_IQ);/' \
	    -e 's/not (int_fwire_IQN, int_fwire_IQ);/not #0.01 (int_fwire_IQN, int_fwire_IQ);/' $< > $@

# Icarus has no unpacked array parameters, so the log table is read
# through Yosys first
$(OWN_OUT)/models/srp_log_table.v: rtl/srp_log_table.sv
	@mkdir -p $(@D)
	yosys -q -p "read_slang $<; proc; opt_clean; write_verilog -noattr $@"

$(OWN_OUT)/netlists/%.v: $(OWN_RESULTS)/%.odb
	@mkdir -p $(@D)
	$(OWN_OPENROAD) <(echo "read_db $<; write_verilog $@") > $@.log 2>&1

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

SCAN_DB      ?= $(OWN_NEWEST_DB)
SCAN_NETLIST ?= $(OWN_OUT)/netlists/$(basename $(notdir $(SCAN_DB))).v
SCAN_WORK    ?= $(OWN_OUT)/scan

# The trace is redone when the spare list's path or content changes
$(SCAN_WORK)/spares_used.txt: FORCE
	@mkdir -p $(@D)
	@{ echo "$(SPARES_USED)"; test -z "$(SPARES_USED)" || cat "$(SPARES_USED)" 2>/dev/null; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(SCAN_WORK)/chains.txt: $(SCAN_NETLIST) $(OWN_SCRIPTS)/scan_chains.tcl $(SCAN_WORK)/spares_used.txt
	@mkdir -p $(@D)
	@SCAN_INPUT=$< SCAN_CHAINS=$@ $(OWN_OPENROAD) $(OWN_SCRIPTS)/scan_chains.tcl > $(@D)/chains.log 2>&1 \
	  || { grep -E '^(FAIL|chain|scan)' $(@D)/chains.log; rm -f $@; echo "FAIL scan shift: trace of $<"; exit 1; }
	@grep -E '^(chain|scan|PASS)' $(@D)/chains.log

$(SCAN_WORK)/obj/scan_sim: $(SCAN_NETLIST) $(OWN_SCRIPTS)/scan_shift_tb.sv $(OWN_SCRIPTS)/clock_gate_model.sv $(OWN_OUT)/models/cells.v
	$(OWN_VERILATOR) --Mdir $(@D) -o scan_sim --top-module scan_shift_tb \
	  $(OWN_SCRIPTS)/scan_shift_tb.sv $(OWN_SCRIPTS)/clock_gate_model.sv $(OWN_OUT)/models/cells.v $(OWN_SRAM_MODELS) $< \
	  > $(SCAN_WORK)/build.log 2>&1 || { tail -20 $(SCAN_WORK)/build.log; echo "FAIL scan shift: Verilator build"; exit 1; }

scan-shift:
	@test -n "$(SCAN_DB)$(filter-out $(OWN_OUT)/netlists/%,$(SCAN_NETLIST))" \
	  || { echo "FAIL scan shift: no database in $(OWN_RESULTS)"; exit 1; }
	@$(MAKE) --no-print-directory -f scripts/own.mk $(SCAN_WORK)/chains.txt $(SCAN_WORK)/obj/scan_sim
	@$(SCAN_WORK)/obj/scan_sim $$(awk '{printf "+length%d=%d +inverted%d=%d ", $$1, $$2, $$1, $$3}' $(SCAN_WORK)/chains.txt) \
	  > $(SCAN_WORK)/sim.log 2>&1; \
	grep -E '^(chain|PASS|FAIL)' $(SCAN_WORK)/sim.log; \
	grep -q '^PASS scan shift' $(SCAN_WORK)/sim.log \
	  || { grep -q '^FAIL' $(SCAN_WORK)/sim.log || echo "FAIL scan shift: no verdict in $(SCAN_WORK)/sim.log"; exit 1; }

# The small stitched netlist, for the check itself
scan-shift-case:
	@$(MAKE) --no-print-directory -f scripts/own.mk scan-shift \
	  SCAN_NETLIST=$(OWN_CASES)/scan_chains.v SCAN_WORK=$(OWN_OUT)/scan_case

# A clock gate whose test enable is tied low stops its branch
scan-shift-rejects:
	@rm -f $(OWN_OUT)/scan_reject/sim.log
	@if $(MAKE) --no-print-directory -f scripts/own.mk scan-shift \
	      SCAN_NETLIST=$(OWN_CASES)/scan_gate_off.v SCAN_WORK=$(OWN_OUT)/scan_reject > $(OWN_OUT)/scan_reject.log 2>&1; then \
	  echo "FAIL scan-shift-rejects: scan_gate_off.v passed"; exit 1; fi
	@grep -q '^chain 0: length 3, 256 bits checked, [1-9]' $(OWN_OUT)/scan_reject/sim.log \
	  || { echo "FAIL scan-shift-rejects: rejected for another reason ($(OWN_OUT)/scan_reject.log)"; exit 1; }
	@echo "PASS scan-shift-rejects: $$(grep -m1 '^FAIL scan shift' $(OWN_OUT)/scan_reject/sim.log)"

# ------------------------------------------------------------------
# Four-state outputs after reset
# ------------------------------------------------------------------

XPROP_WORK   := $(OWN_OUT)/xprop
XPROP_MODELS := $(OWN_OUT)/models/kit_cells.v $(OWN_KIT_CELLS)/sg13g2_udp.v $(OWN_SRAM_MODELS)

# Runs the bench on a design: work folder, sources, name of the check
define xprop_run
	@mkdir -p $(1)
	@$(OWN_ICARUS) -o $(1)/sim.vvp -s xprop_tb $(OWN_SCRIPTS)/xprop_tb.sv $(2) > $(1)/build.log 2>&1 \
	  || { grep -v sorry $(1)/build.log | head -20; echo "FAIL $(3): Icarus build"; exit 1; }
	@vvp -n $(1)/sim.vvp > $(1)/sim.log 2>&1; \
	grep -E '^(in_ready|unknown|PASS|FAIL)' $(1)/sim.log; \
	grep -q '^PASS xprop' $(1)/sim.log \
	  || { grep -q '^FAIL' $(1)/sim.log || echo "FAIL $(3): no verdict in $(1)/sim.log"; exit 1; }
endef

xprop-rtl: $(OWN_OUT)/models/kit_cells.v $(OWN_OUT)/models/srp_log_table.v
	$(call xprop_run,$(XPROP_WORK)/rtl,$(filter-out %rtl/srp_log_table.sv,$(OWN_RTL_FILES)) $(OWN_OUT)/models/srp_log_table.v $(XPROP_MODELS),xprop-rtl)

XPROP_NETLIST ?= $(OWN_OUT)/netlists/6_final.v

xprop-netlist: $(OWN_OUT)/models/kit_cells.v
	@test -f $(OWN_RESULTS)/6_final.odb -o -f "$(XPROP_NETLIST)" || { echo "FAIL xprop-netlist: no $(OWN_RESULTS)/6_final.odb"; exit 1; }
	@$(MAKE) --no-print-directory -f scripts/own.mk $(XPROP_NETLIST)
	$(call xprop_run,$(XPROP_WORK)/netlist,$(XPROP_NETLIST) $(XPROP_MODELS),xprop-netlist)

xprop-unreset: $(OWN_OUT)/models/kit_cells.v
	$(call xprop_run,$(XPROP_WORK)/reject,$(OWN_CASES)/xprop_unreset.sv $(XPROP_MODELS),xprop-unreset)

# A ring output register without reset
xprop-rejects:
	@mkdir -p $(OWN_OUT)
	@rm -f $(XPROP_WORK)/reject/sim.log
	@if $(MAKE) --no-print-directory -f scripts/own.mk xprop-unreset > $(OWN_OUT)/xprop_reject.log 2>&1; then \
	  echo "FAIL xprop-rejects: xprop_unreset.sv passed"; exit 1; fi
	@grep -q 'unknown ring_out' $(XPROP_WORK)/reject/sim.log \
	  || { echo "FAIL xprop-rejects: rejected for another reason ($(OWN_OUT)/xprop_reject.log)"; exit 1; }
	@echo "PASS xprop-rejects: $$(grep -m1 '^FAIL xprop' $(XPROP_WORK)/reject/sim.log)"

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The routed database with signoff's parasitics where they exist, else
# the database after the tree with wires estimated from placement
CLOCK_DB      ?= $(firstword $(wildcard $(OWN_RESULTS)/6_final.odb $(OWN_RESULTS)/4_cts.odb))
CLOCK_WORK    ?= $(OWN_OUT)/clock
CLOCK_CORNERS := slow typ fast

own_clock_spef = $(if $(filter %6_final.odb,$(CLOCK_DB)),$(wildcard $(OWN_SPEF_$(1))))

clock-tree:
	@test -n "$(CLOCK_DB)" || { echo "FAIL clock tree: no database after the clock tree in $(OWN_RESULTS)"; exit 1; }
	@mkdir -p $(CLOCK_WORK)
	@failed=0; \
	$(foreach corner,$(CLOCK_CORNERS), \
	  CLOCK_INPUT=$(CLOCK_DB) CLOCK_CORNER=$(corner) CLOCK_SPEF=$(call own_clock_spef,$(corner)) \
	    $(OWN_OPENROAD) $(OWN_SCRIPTS)/clock_tree.tcl > $(CLOCK_WORK)/$(corner).log 2>&1 || failed=1; \
	  grep -E '^(clk|ring_clk|macro|PASS|FAIL) ' $(CLOCK_WORK)/$(corner).log; \
	  grep -q '^PASS clock tree' $(CLOCK_WORK)/$(corner).log || { failed=1; \
	    grep -q '^FAIL' $(CLOCK_WORK)/$(corner).log || echo "FAIL clock tree $(corner): no verdict"; };) \
	exit $$failed

# A branch of eight delay cells, which also clocks a macro after its
# read register. Insertion passes at the fast corner.
clock-tree-rejects:
	@rm -f $(OWN_OUT)/clock_reject/*.log
	@if $(MAKE) --no-print-directory -f scripts/own.mk clock-tree \
	      CLOCK_DB=$(OWN_CASES)/clock_late.v CLOCK_WORK=$(OWN_OUT)/clock_reject > $(OWN_OUT)/clock_reject.log 2>&1; then \
	  echo "FAIL clock-tree-rejects: clock_late.v passed"; exit 1; fi
	@grep -q '^FAIL clk insertion' $(OWN_OUT)/clock_reject/slow.log \
	  || { echo "FAIL clock-tree-rejects: slow insertion passed"; exit 1; }
	@for corner in $(CLOCK_CORNERS); do \
	  grep -q '^FAIL clk skew' $(OWN_OUT)/clock_reject/$$corner.log \
	    && grep -q '^FAIL store/A_CLK arrives' $(OWN_OUT)/clock_reject/$$corner.log \
	    || { echo "FAIL clock-tree-rejects: $$corner rejected for another reason"; exit 1; }; \
	done
	@echo "PASS clock-tree-rejects: $$(grep -m1 '^FAIL clock tree' $(OWN_OUT)/clock_reject/slow.log)"

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

UTIL_DB ?= $(OWN_RESULTS)/6_final.odb

utilization:
	@mkdir -p $(OWN_OUT)
	@UTIL_INPUT=$(UTIL_DB) $(OWN_OPENROAD) $(OWN_SCRIPTS)/utilization.tcl > $(OWN_OUT)/utilization.log 2>&1; \
	grep -E '^(cells|macros|fill|core|PASS|FAIL) ' $(OWN_OUT)/utilization.log; \
	grep -q '^PASS utilization' $(OWN_OUT)/utilization.log \
	  || { grep -q '^FAIL' $(OWN_OUT)/utilization.log || echo "FAIL utilization: no verdict in $(OWN_OUT)/utilization.log"; exit 1; }

# Cells fill 30% of the core, and 52% only if fill were counted
utilization-rejects:
	@if $(MAKE) --no-print-directory -f scripts/own.mk utilization UTIL_DB=$(OWN_CASES)/utilization_low.def \
	      > $(OWN_OUT)/utilization_reject.log 2>&1; then \
	  echo "FAIL utilization-rejects: utilization_low.def passed"; exit 1; fi
	@grep -q '^FAIL utilization: 30.00%' $(OWN_OUT)/utilization_reject.log \
	  || { echo "FAIL utilization-rejects: rejected for another reason"; exit 1; }
	@echo "PASS utilization-rejects: $$(grep -m1 '^FAIL utilization' $(OWN_OUT)/utilization_reject.log)"

# ------------------------------------------------------------------
# Power of the workload windows
# ------------------------------------------------------------------

POWER_DB         ?= $(OWN_RESULTS)/6_final.odb
POWER_CORNER     ?= typ
POWER_SPEF       ?= $(OWN_SPEF_$(POWER_CORNER))
POWER_PROPAGATED ?= 1
POWER_WORK       ?= $(OWN_OUT)/power
POWER_NETLIST    := $(OWN_OUT)/netlists/$(basename $(notdir $(POWER_DB))).v
POWER_WINDOWS    := full_load ingest_only search_only idle

# The bench writes no files: the wrapper turns on the dump
# The bench plants its BIST faults through its own macro models, which
# it imports, so the workload runs on them as in sign-off's runs
POWER_SRAM_MODELS := tb/srp_tb_macros.sv

$(POWER_WORK)/obj/power_sim: $(POWER_NETLIST) $(OWN_BENCH_FILES) $(POWER_SRAM_MODELS) $(OWN_SCRIPTS)/power_top.sv $(OWN_SCRIPTS)/clock_gate_model.sv $(OWN_OUT)/models/cells.v
	@mkdir -p $(POWER_WORK)
	$(OWN_VERILATOR) --trace --trace-underscore --Mdir $(@D) -o power_sim --top-module power_top \
	  $(POWER_SRAM_MODELS) $(OWN_BENCH_FILES) $(OWN_SCRIPTS)/power_top.sv $(OWN_SCRIPTS)/clock_gate_model.sv $(OWN_OUT)/models/cells.v $< \
	  > $(POWER_WORK)/build.log 2>&1 || { tail -20 $(POWER_WORK)/build.log; echo "FAIL power ratios: Verilator build"; exit 1; }

$(POWER_WORK)/workload.vcd: $(POWER_WORK)/obj/power_sim
	$< +test=workload +vcd=$@ > $(POWER_WORK)/workload.log 2>&1 \
	  || { tail -5 $(POWER_WORK)/workload.log; rm -f $@; echo "FAIL power ratios: workload run"; exit 1; }

$(POWER_WORK)/windows/idle.vcd: $(POWER_WORK)/workload.vcd $(OWN_SCRIPTS)/vcd_window.py
	python3 $(OWN_SCRIPTS)/vcd_window.py $< $(POWER_WORK)/workload.log $(@D) power_top.bench.dut

power-ratios:
	@test -f $(POWER_DB) || { echo "FAIL power ratios: no $(POWER_DB)"; exit 1; }
	@test -z "$(POWER_SPEF)" -o -f "$(POWER_SPEF)" || { echo "FAIL power ratios: no $(POWER_SPEF)"; exit 1; }
	@$(MAKE) --no-print-directory -f scripts/own.mk $(POWER_WORK)/windows/idle.vcd
	@for window in $(POWER_WINDOWS); do \
	  POWER_DB=$(POWER_DB) POWER_CORNER=$(POWER_CORNER) POWER_SPEF=$(POWER_SPEF) POWER_PROPAGATED=$(POWER_PROPAGATED) \
	  POWER_VCD=$(POWER_WORK)/windows/$$window.vcd POWER_REPORT=$(POWER_WORK)/windows/$$window.json \
	    $(OWN_OPENROAD) $(OWN_SCRIPTS)/power_window.tcl > $(POWER_WORK)/windows/$$window.log 2>&1 \
	    || { tail -5 $(POWER_WORK)/windows/$$window.log; echo "FAIL power ratios: $$window"; exit 1; }; \
	  share=$$(awk '/^vcd /{v=$$2} /^unannotated /{u=$$2} END{if (v + u > 0) printf "%.1f", 100 * v / (v + u)}' \
	    $(POWER_WORK)/windows/$$window.log); \
	  echo "$$window: $${share:-no}% of pins annotated from the VCD"; \
	  awk -v share="$${share:-0}" 'BEGIN{exit !(share >= 95.0)}' \
	    || { echo "FAIL power ratios: $$window activity below 95% of pins"; exit 1; }; \
	done
	@python3 $(OWN_SCRIPTS)/power_breakdown.py $(POWER_NETLIST) $(foreach window,$(POWER_WINDOWS),$(POWER_WORK)/windows/$(window).tsv) \
	  > $(POWER_WORK)/breakdown.txt || { cat $(POWER_WORK)/breakdown.txt; exit 1; }
	@python3 $(OWN_SCRIPTS)/power_ratios.py $(POWER_WORK)/windows

# Idle at 30% of full load, and 40 mW of cells at full load
power-ratios-rejects:
	@mkdir -p $(OWN_OUT)
	@if python3 $(OWN_SCRIPTS)/power_ratios.py $(OWN_CASES)/power_idle_high > $(OWN_OUT)/power_reject.log 2>&1; then \
	  echo "FAIL power-ratios-rejects: power_idle_high passed"; exit 1; fi
	@grep -q '^FAIL power ratios: idle' $(OWN_OUT)/power_reject.log \
	  || { echo "FAIL power-ratios-rejects: rejected for another reason"; exit 1; }
	@echo "PASS power-ratios-rejects: $$(grep -m1 '^FAIL' $(OWN_OUT)/power_reject.log)"
	@if python3 $(OWN_SCRIPTS)/power_ratios.py $(OWN_CASES)/power_full_high > $(OWN_OUT)/power_full_reject.log 2>&1; then \
	  echo "FAIL power-ratios-rejects: power_full_high passed"; exit 1; fi
	@grep -q '^FAIL power ratios: full load 40.000 mW over' $(OWN_OUT)/power_full_reject.log \
	  || { echo "FAIL power-ratios-rejects: power_full_high rejected for another reason"; exit 1; }
	@echo "PASS power-ratios-rejects: $$(grep -m1 '^FAIL' $(OWN_OUT)/power_full_reject.log)"

# ------------------------------------------------------------------
# Supply current density
# ------------------------------------------------------------------

CURRENT_FILES  ?= $(OWN_SIGNOFF)/ir/VDD.current.csv $(OWN_SIGNOFF)/ir/VSS.current.csv
CURRENT_DB     ?= $(OWN_RESULTS)/6_final.odb
CURRENT_SHAPES ?= $(OWN_OUT)/current/supply_shapes.tsv
CURRENT_CHECK  := python3 $(OWN_SCRIPTS)/current_density.py --lef $(OWN_TECH_LEF) --scale 1.25 --share 0.70

$(CURRENT_SHAPES): $(CURRENT_DB) $(OWN_SCRIPTS)/supply_shapes.tcl
	@mkdir -p $(@D)
	@CURRENT_DB=$< CURRENT_SHAPES=$@.part $(OWN_OPENROAD) $(OWN_SCRIPTS)/supply_shapes.tcl > $(@D)/supply_shapes.log 2>&1 \
	  || { tail -5 $(@D)/supply_shapes.log; echo "FAIL current density: no supply shapes from $<"; exit 1; }
	@mv $@.part $@

# The solver's currents belong to sign-off's copy of the layout, so a
# database that differs from it is refused rather than matched
current-density:
	@test -f $(CURRENT_DB) || { echo "FAIL current density: no routed database $(CURRENT_DB)"; exit 1; }
	@if [ -f $(OWN_SIGNOFF)/layout/final.odb ] && ! cmp -s $(OWN_SIGNOFF)/layout/final.odb $(CURRENT_DB); then \
	  echo "FAIL current density: $(CURRENT_DB) is not the layout sign-off solved ($(OWN_SIGNOFF)/layout/final.odb)"; exit 1; fi
	@$(MAKE) --no-print-directory -f scripts/own.mk $(CURRENT_SHAPES)
	@$(CURRENT_CHECK) --shapes $(CURRENT_SHAPES) $(CURRENT_FILES)

# Hand-made files, in the columns with widths and cuts and in the
# solver's format with a small grid
current-density-case:
	@$(CURRENT_CHECK) $(OWN_CASES)/current_VDD.csv $(OWN_CASES)/current_VSS.csv
	@$(CURRENT_CHECK) --shapes $(OWN_CASES)/current_grid_shapes.tsv $(OWN_CASES)/current_grid_VDD.csv

# A rail's Via4 array with 28 cuts in place of 40, the same on a macro
# pin in the solver's format, and a solver row on no supply shape
current-density-rejects:
	@mkdir -p $(OWN_OUT)
	@if $(CURRENT_CHECK) $(OWN_CASES)/current_via_over.csv > $(OWN_OUT)/current_reject.log 2>&1; then \
	  echo "FAIL current-density-rejects: current_via_over.csv passed"; exit 1; fi
	@grep -q '^FAIL current density: worst Via4' $(OWN_OUT)/current_reject.log \
	  || { echo "FAIL current-density-rejects: current_via_over.csv rejected for another reason"; exit 1; }
	@if $(CURRENT_CHECK) --shapes $(OWN_CASES)/current_grid_few_cuts.tsv $(OWN_CASES)/current_grid_VDD.csv \
	      > $(OWN_OUT)/current_reject_cuts.log 2>&1; then \
	  echo "FAIL current-density-rejects: current_grid_few_cuts.tsv passed"; exit 1; fi
	@grep -q '^FAIL current density: worst Via4' $(OWN_OUT)/current_reject_cuts.log \
	  || { echo "FAIL current-density-rejects: current_grid_few_cuts.tsv rejected for another reason"; exit 1; }
	@if $(CURRENT_CHECK) --shapes $(OWN_CASES)/current_grid_shapes.tsv $(OWN_CASES)/current_grid_stray_VDD.csv \
	      > $(OWN_OUT)/current_reject_stray.log 2>&1; then \
	  echo "FAIL current-density-rejects: current_grid_stray_VDD.csv passed"; exit 1; fi
	@grep -q '^FAIL current density: 1 rows match no supply shape' $(OWN_OUT)/current_reject_stray.log \
	  || { echo "FAIL current-density-rejects: current_grid_stray_VDD.csv rejected for another reason"; exit 1; }
	@for log in current_reject current_reject_cuts current_reject_stray; do \
	  echo "PASS current-density-rejects: $$(grep -m1 '^FAIL' $(OWN_OUT)/$$log.log)"; done

# ------------------------------------------------------------------
# Antennas by the kit's rule, with the macros' own wire and gates
# ------------------------------------------------------------------

# check_antennas, and so sign-off's antenna check, sees of an SRAM only
# its LEF's gate area, and passed nets that break the kit's rule with a
# driver joined only above the metal that reaches a gate.
# antenna-ratios computes every gate's ratio on the routed wires, a
# driver counted only from the metal level that joins it and a macro
# input's own ratio (ANTENNAMAXAREACAR) added (antenna_ratios.py).
# antenna-strict runs the kit's antenna deck on the GDS, macros
# included, with the same driver rule: the deck is made here from the
# kit's by three substitutions, each of which must take.
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_LEFS      := $(OWN_TECH_LEF) $(OWN_PLATFORM)/lef/sg13g2_stdcell.lef \
                     $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/, \
                       RM_IHPSG13_2P_512x32_c2_bm_bist.lef RM_IHPSG13_1P_512x32_c2_bm_bist.lef)
ANTENNA_DB        ?= $(OWN_RESULTS)/6_final.odb
ANTENNA_GDS       ?= $(OWN_RESULTS)/6_final.gds
ANTENNA_THREADS   ?= 4
ANTENNA_DECK       = $(OWN_OUT)/antenna_strict.drc

.PHONY: antenna-ratios antenna-strict

ANTENNA_NAME      ?= antenna_ratios
ANTENNA_SELECT    ?=
ANTENNA_NETS      ?=

# With ANTENNA_SELECT, the nets with a gate at or above that ratio are
# written to ANTENNA_NETS and nothing is judged
antenna-ratios:
	@mkdir -p $(OWN_OUT)
	@ANT_DB=$(ANTENNA_DB) ANT_LEFS="$(ANTENNA_LEFS)" ANT_REPORT=$(OWN_OUT)/$(ANTENNA_NAME).tsv \
	  ANT_SELECT=$(ANTENNA_SELECT) ANT_NETS=$(ANTENNA_NETS) \
	  openroad -python -no_splash -exit $(OWN_SCRIPTS)/antenna_ratios.py 2>&1 \
	  | grep -v 'ORD-0039' | tee $(OWN_OUT)/$(ANTENNA_NAME).log; exit $${PIPESTATUS[0]}

$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.part
	@grep -q "put('has_diode', 0)" $@.part || { echo "FAIL antenna strict: the diode flag was not replaced"; exit 1; }
	@grep -q '{ "d" => diode, var =>' $@.part || { echo "FAIL antenna strict: the diode was not added to the ratios"; exit 1; }
	@grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.part || { echo "FAIL antenna strict: the ratio was not made conditional"; exit 1; }
	@grep -q "^ *script_dir = '$(ANTENNA_KIT_DECKS)'" $@.part || { echo "FAIL antenna strict: script_dir was not set"; exit 1; }
	mv $@.part $@

antenna-strict: $(ANTENNA_DECK)
	@test -f $(ANTENNA_GDS) || { echo "FAIL antenna strict: no GDS $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(OWN_OUT)
	@rm -f $(OWN_OUT)/antenna_strict.lyrdb
	klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=srp \
	  -rd report=$(abspath $(OWN_OUT))/antenna_strict.lyrdb -rd threads=$(ANTENNA_THREADS) \
	  > $(OWN_OUT)/antenna_strict.log 2>&1 || { echo "FAIL antenna strict: klayout stopped (see $(OWN_OUT)/antenna_strict.log)"; exit 1; }
	@python3 $(OWN_SCRIPTS)/antenna_report.py $(OWN_OUT)/antenna_strict.lyrdb | tee $(OWN_OUT)/antenna_strict.txt; exit $${PIPESTATUS[0]}

# A hand-made report with one marker and one that stops before
# TopMetal2 must fail the report reader; release 1.3's database, whose
# store 0 address nets break the rule with the macro's wire, must fail
# antenna-ratios
ANTENNA_BAD_DB ?= build/flow/results/ihp-sg13g2/srp/eco/6_final.odb

antenna-rejects:
	@mkdir -p $(OWN_OUT)
	@if python3 $(OWN_SCRIPTS)/antenna_report.py $(OWN_CASES)/antenna_marker.lyrdb > $(OWN_OUT)/antenna_reject_marker.log 2>&1; then \
	  echo "FAIL antenna-rejects: antenna_marker.lyrdb passed"; exit 1; fi
	@grep -q '^FAIL antenna strict: 1 markers' $(OWN_OUT)/antenna_reject_marker.log \
	  || { echo "FAIL antenna-rejects: antenna_marker.lyrdb rejected for another reason"; exit 1; }
	@if python3 $(OWN_SCRIPTS)/antenna_report.py $(OWN_CASES)/antenna_unfinished.lyrdb > $(OWN_OUT)/antenna_reject_unfinished.log 2>&1; then \
	  echo "FAIL antenna-rejects: antenna_unfinished.lyrdb passed"; exit 1; fi
	@grep -q '^FAIL antenna strict: the report lacks Ant.b_TopMetal2' $(OWN_OUT)/antenna_reject_unfinished.log \
	  || { echo "FAIL antenna-rejects: antenna_unfinished.lyrdb rejected for another reason"; exit 1; }
	@test -f $(ANTENNA_BAD_DB) || { echo "FAIL antenna-rejects: no database $(ANTENNA_BAD_DB)"; exit 1; }
	@if $(MAKE) --no-print-directory -f scripts/own.mk antenna-ratios ANTENNA_DB=$(ANTENNA_BAD_DB) \
	      ANTENNA_NAME=antenna_ratios_reject > /dev/null 2>&1; then \
	  echo "FAIL antenna-rejects: $(ANTENNA_BAD_DB) passed antenna-ratios"; exit 1; fi
	@grep -q '^FAIL antenna ratios: [0-9]* gates at or above' $(OWN_OUT)/antenna_ratios_reject.log \
	  || { echo "FAIL antenna-rejects: $(ANTENNA_BAD_DB) rejected for another reason"; exit 1; }
	@for log in antenna_reject_marker antenna_reject_unfinished antenna_ratios_reject; do \
	  echo "PASS antenna-rejects: $$(grep -m1 '^FAIL' $(OWN_OUT)/$$log.log)"; done
