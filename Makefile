# ------------------------------------------------------------------
# Makefile
# Build targets of the srp block
# ------------------------------------------------------------------

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

ROOT      := $(CURDIR)
BUILD     := build/flow
STAMPS    := $(BUILD)/stamps
RESULTS   := $(BUILD)/results/ihp-sg13g2/srp/base
ECO       := $(BUILD)/results/ihp-sg13g2/srp/eco
TIMING    := $(BUILD)/timing
THREADS   ?= 8
CHECKS    := $(BUILD)/checks

# Sources from design.json unless VERILOG_FILES is given
ifdef VERILOG_FILES
RTL_FILES := $(VERILOG_FILES)
else
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(ROOT)/flow/config.mk \
        WORK_HOME=$(ROOT)/$(BUILD) \
        SRP_ROOT=$(ROOT) \
        NUM_CORES=$(THREADS) \
        $(if $(VERILOG_FILES),VERILOG_FILES="$(abspath $(VERILOG_FILES))")

OPENROAD := openroad -no_splash -threads $(THREADS) -exit

.PHONY: ci ci-signoff ci-early synth floorplan place cts grt route finish eco signoff own-checks own-rejects \
        ci-flow check-floorplan check-floorplan-rejects picture picture-routed timing routed-timing clock-report \
        gds lef liberty netlist spef sdc FORCE

# ------------------------------------------------------------------
# Input hashes
# ------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their
# dates. Each hash file is rewritten only when its digest differs, and
# each stage's hash takes in the hash of the stage before it.
synth_inputs     = design.json $(RTL_FILES) flow/config.mk constraints/flow.sdc constraints/srp.sdc
floorplan_inputs = $(STAMPS)/synth.hash flow/layer_rc.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl \
                   flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/supply_pins.tcl
place_inputs     = $(STAMPS)/floorplan.hash flow/pins.tcl flow/scan_stitch.tcl
cts_inputs       = $(STAMPS)/place.hash flow/pre_cts.tcl flow/clock_wires.tcl flow/post_cts.tcl flow/clock_fanout.tcl flow/clock_balance.tcl
grt_inputs       = $(STAMPS)/cts.hash
route_inputs     = $(STAMPS)/grt.hash flow/fill.tcl flow/antenna.tcl
finish_inputs    = $(STAMPS)/route.hash
eco_inputs       = $(STAMPS)/finish.hash flow/eco.tcl flow/extract.tcl flow/report_final.tcl flow/layer_rc.tcl \
                   flow/fastroute.tcl constraints/flow.sdc constraints/func.sdc constraints/srp.sdc

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash
$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash
$(STAMPS)/cts.hash: $(STAMPS)/place.hash
$(STAMPS)/grt.hash: $(STAMPS)/cts.hash
$(STAMPS)/route.hash: $(STAMPS)/grt.hash
$(STAMPS)/finish.hash: $(STAMPS)/route.hash
$(STAMPS)/eco.hash: $(STAMPS)/finish.hash

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@( sha256sum $(wildcard $($*_inputs)); echo "$(RTL_FILES)" ) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$* inputs changed"; fi

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
finish: $(STAMPS)/finish.done

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) do-4_1_cts do-4_cts
	@mkdir -p $(CHECKS)
	CLOCK_DB=$(RESULTS)/4_cts.odb $(OPENROAD) -log $(CHECKS)/clock_cts.log flow/report_clock.tcl
	touch $@

# Global routing stops with GRT-0116 on any overflow, so detailed
# routing only starts from a clean global route
$(STAMPS)/grt.done: $(STAMPS)/grt.hash $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/grt.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/finish.done: $(STAMPS)/finish.hash $(STAMPS)/route.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	@mkdir -p $(CHECKS)
	CLOCK_DB=$(RESULTS)/6_final.odb $(OPENROAD) -log $(CHECKS)/clock_final.log flow/report_clock.tcl
	touch $@

# ------------------------------------------------------------------
# Post-route ECO
# ------------------------------------------------------------------

# Extraction and timing of a routed database as sign-off sees them, one
# corner a session: $(call final_timing,results folder,output folder)
define final_timing
	@mkdir -p $(2)
	EXTRACT_DB=$(1)/6_final.odb SPEF_DIR=$(2) $(OPENROAD) -log $(2)/extract.log flow/extract.tcl
	for corner in slow typ fast; do \
	  REPORT_CORNER=$$corner REPORT_DB=$(1)/6_final.odb SPEF_DIR=$(2) \
	    $(OPENROAD) -log $(2)/timing_$$corner.log flow/report_final.tcl || exit 1; \
	done
	grep -h '^corner ' $(2)/timing_slow.log $(2)/timing_typ.log $(2)/timing_fast.log | tee $(2)/summary.txt
endef

routed-timing: finish
	$(call final_timing,$(RESULTS),$(TIMING)/routed)

# The ECO starts from the finished block, so the base variant stays as
# sign-off judged it, and writes 6_1_fill.odb of the variant eco, from
# which the platform's last steps build 6_final and the GDS
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/finish.done
	$(call final_timing,$(RESULTS),$(TIMING)/routed)
	$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_DB=$(ROOT)/$(RESULTS)/6_final.odb ECO_SPEF_DIR=$(ROOT)/$(TIMING)/routed run
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO)/6_1_fill.sdc $(ECO)/6_final.sdc
	$(call final_timing,$(ECO),$(TIMING)/eco)
	touch $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply. OpenSTA reports
# the first two only as warnings, so any warning fails the target.
ci-flow: place check-floorplan check-floorplan-rejects
	@mkdir -p $(CHECKS)
	$(OPENROAD) -log $(CHECKS)/macros_grid.log flow/check_macros_grid.tcl
	for mode in func shift mbist; do \
	  SDC_MODE=$$mode $(OPENROAD) -log $(CHECKS)/constraints_$$mode.log flow/check_constraints.tcl || exit 1; \
	done
	@if grep -E '^Warning|^\[(WARNING|ERROR) (STA|ORD|PDN|DPL|PSM)' $(CHECKS)/macros_grid.log $(CHECKS)/constraints_*.log; then \
	  echo "ci-flow: FAIL (messages above)"; exit 1; fi
	@echo "ci-flow: PASS"

check-floorplan: place
	@mkdir -p $(CHECKS)
	$(OPENROAD) -log $(CHECKS)/floorplan.log scripts/check_floorplan.tcl \
	  || { echo "check-floorplan: FAIL"; exit 1; }

# The checker must reject a design with clk on the west edge, and one
# whose chain 7 ends on a synchronizer's first stage
check-floorplan-rejects: place
	@mkdir -p $(CHECKS)
	$(OPENROAD) -log $(CHECKS)/bad_pin_side.log tests/cases/bad_pin_side.tcl; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-rejects: FAIL (bad case passed)"; exit 1; fi
	@grep -q 'FAIL pin side clk' $(CHECKS)/bad_pin_side.log \
	  || { echo "check-floorplan-rejects: FAIL (rejected for another reason)"; exit 1; }
	$(OPENROAD) -log $(CHECKS)/bad_chain_end.log tests/cases/bad_chain_end.tcl; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-rejects: FAIL (bad chain passed)"; exit 1; fi
	@grep -q 'FAIL scan chain 7:.*ends on first stage' $(CHECKS)/bad_chain_end.log \
	  || { echo "check-floorplan-rejects: FAIL (chain rejected for another reason)"; exit 1; }
	@echo "check-floorplan-rejects: PASS"

# Slow-corner setup before placement, without wires, and after global
# placement with estimated wires
timing: place
	@mkdir -p $(CHECKS)
	TIMING_STAGE=2_1_floorplan $(OPENROAD) -log $(CHECKS)/timing_floorplan.log flow/report_timing.tcl
	TIMING_STAGE=3_3_place_gp $(OPENROAD) -log $(CHECKS)/timing_placed.log flow/report_timing.tcl

# Insertion and skew of every flop and SRAM clock pin at both corners
clock-report: cts
	@mkdir -p $(CHECKS)
	CLOCK_DB=$(RESULTS)/4_cts.odb $(OPENROAD) -log $(CHECKS)/clock_cts.log flow/report_clock.tcl

# The GUI's image export fails headless here, so KLayout draws the DEF
LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
        $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

picture: place
	$(OPENROAD) <(echo "read_db $(RESULTS)/3_3_place_gp.odb; write_def $(BUILD)/srp_placed.def")
	python3 flow/picture.py $(BUILD)/srp_placed.def $(BUILD)/srp_placed.png $(LEFS)

picture-routed: finish
	python3 flow/picture.py $(RESULTS)/6_final.def $(BUILD)/srp_routed.png $(LEFS)

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

SIGNOFF := signoff run signoff/srp.toml

ci: ci-signoff ci-flow ci-early

ci-signoff:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci

ci-early: place
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb -j 8 --out build/signoff/ci-early

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

VIEWS := $(BUILD)/views

gds:     $(VIEWS)/srp.gds
netlist: $(VIEWS)/srp.v
spef:    $(VIEWS)/srp.spef
sdc:     $(VIEWS)/srp.sdc
lef:     $(VIEWS)/srp.lef
liberty: $(VIEWS)/srp_slow.lib $(VIEWS)/srp_fast.lib $(VIEWS)/srp_typ.lib

$(VIEWS)/srp.gds:  $(STAMPS)/eco.done ; @mkdir -p $(@D); cp $(ECO)/6_final.gds $@
$(VIEWS)/srp.v:    $(STAMPS)/eco.done ; @mkdir -p $(@D); cp $(ECO)/6_final.v $@
$(VIEWS)/srp.spef: $(STAMPS)/eco.done ; @mkdir -p $(@D); cp $(ECO)/6_final.spef $@

$(VIEWS)/srp.lef: $(STAMPS)/eco.done
	@mkdir -p $(@D)
	VIEW=lef VIEW_FILE=$@ $(OPENROAD) -log $(VIEWS)/srp_lef.log flow/write_views.tcl

# Functional mode on the routed block, with the reference pins that the
# port budgets count from
$(VIEWS)/srp.sdc: $(STAMPS)/eco.done
	@mkdir -p $(@D)
	VIEW=sdc VIEW_CORNER=slow VIEW_FILE=$@ $(OPENROAD) -log $(VIEWS)/srp_sdc.log flow/write_views.tcl

# One corner per session, or every view takes the slow corner's
# clock-to-output times
$(VIEWS)/srp_%.lib: $(STAMPS)/eco.done
	@mkdir -p $(@D)
	VIEW=liberty VIEW_CORNER=$* VIEW_FILE=$@ $(OPENROAD) -log $(VIEWS)/srp_$*.log flow/write_views.tcl

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The project's own checks, on the newest stage database and on the
# parasitics that sign-off extracted
own-checks:
	$(MAKE) --no-print-directory -f scripts/own.mk own-checks

own-rejects:
	$(MAKE) --no-print-directory -f scripts/own.mk own-rejects

# Every result is rebuilt from the sources before the full run, and
# sign-off, the views and the own checks take the database of the ECO.
# The own checks run whatever sign-off's verdict, and either failure
# fails.
signoff:
	rm -rf $(BUILD) build/signoff/srp build/checks
	$(MAKE) eco gds lef liberty netlist spef sdc
	status=0; \
	$(SIGNOFF) -j 8 --record || status=1; \
	$(MAKE) own-checks OWN_RESULTS=$(ECO) || status=1; \
	exit $$status
