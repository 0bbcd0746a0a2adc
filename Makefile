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

# Spare cells that a metal-only ECO used, listed one a line; empty when
# no spare is used
SPARES_USED ?=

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

.PHONY: hold-paths check-floorplan-align picture-align
.PHONY: ci ci-signoff ci-early synth floorplan place cts grt route finish eco signoff own-checks own-rejects \
        ci-flow check-floorplan check-floorplan-rejects check-floorplan-final picture picture-routed timing routed-timing clock-report \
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
place_inputs     = $(STAMPS)/floorplan.hash flow/pins.tcl flow/spares.tcl flow/scan_stitch.tcl
cts_inputs       = $(STAMPS)/place.hash flow/pre_cts.tcl flow/clock_wires.tcl flow/post_cts.tcl flow/clock_fanout.tcl flow/clock_sizes.tcl \
                   flow/clock_balance.tcl
grt_inputs       = $(STAMPS)/cts.hash flow/grt_repair.tcl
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
# Functional ECO: alignment-loss flag
# ------------------------------------------------------------------

# The frozen RTL, model and bench stay as release 1.3 has them. The
# change is a set of patches in eco/, applied here to a copy.
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_SRC     := build/eco/src

.PHONY: eco-source align-synth align

eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  test -s $$patch || continue; \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The patched RTL is synthesized with the base flow's settings, into the
# variant align. Sign-off's equivalence check compares the ECO's layout
# with this netlist.
ALIGN       := $(BUILD)/results/ihp-sg13g2/srp/align
ALIGN_RTL   := $(addprefix $(ROOT)/$(ECO_SRC)/,$(RTL_FILES))
ALIGN_ORFS  := $(ORFS) FLOW_VARIANT=align VERILOG_FILES="$(ALIGN_RTL)"
align_synth_inputs = eco/rtl.patch $(synth_inputs)

$(STAMPS)/align_synth.hash: $(STAMPS)/synth.hash

align-synth: $(STAMPS)/align_synth.done

$(STAMPS)/align_synth.done: $(STAMPS)/align_synth.hash | $(ECO_SRC)/applied
	$(ALIGN_ORFS) clean_synth
	$(ALIGN_ORFS) synth
	touch $@

# Metal only, on the spare cells of the post-route ECO's database: the
# patch (align_eco.tcl) connects free spares and writes the patched DEF
# and the list of changed nets; held_route.tcl routes those nets with
# every other wire held, in rounds that release a held net a violation
# names; def_splice.py puts their wiring into the patched DEF, and
# align_finish.tcl writes 6_1_fill.odb of the variant align
ALIGN_WORK  := $(BUILD)/align
align_inputs = $(STAMPS)/eco.hash flow/align_eco.tcl flow/held_route.tcl flow/def_splice.py \
               flow/align_finish.tcl flow/fastroute.tcl constraints/flow.sdc scripts/own/antenna_ratios.py

# Antennas by the kit's rule (scripts/own/antenna_ratios.py). The
# patch's nets are routed first, as before. The nets of the result with
# a gate at or above ALIGN_ANTENNA_SELECT are then routed again in a
# second pass, every other wire held, at or below ALIGN_TOP_LAYER and
# with jumpers that take a margin of ALIGN_JUMPER_MARGIN percent, which
# leaves room for a macro's own wire (up to 41% of the limit); a route
# that still breaks the rule is routed once more at or below Metal3
# (flow/held_route.tcl). The ECO's database must then pass the check at
# the limit. The bound lies 3 below the limit of 200: the script read
# 199.2 for a gate that the kit's deck finds at the limit or above, and
# nets at 193 that were routed again came out above the limit, so only
# the nets that need it are routed again.
ALIGN_ANTENNA_SELECT := 197
ALIGN_JUMPER_MARGIN  := 50

ALIGN_TOP_LAYER      := Metal4

$(STAMPS)/align.hash: $(STAMPS)/eco.hash

align: $(STAMPS)/align.done

$(STAMPS)/align.done: $(STAMPS)/align.hash $(STAMPS)/eco.done $(STAMPS)/align_synth.done
	@mkdir -p $(ALIGN)
	$(ALIGN_ORFS) RUN_SCRIPT=$(ROOT)/flow/align_eco.tcl RUN_LOG_NAME_STEM=6_0_align \
	  ECO_SOURCE_DB=$(ROOT)/$(ECO)/6_final.odb ECO_SPEF_DIR=$(ROOT)/$(TIMING)/eco \
	  ECO_CHAINS=$(ROOT)/$(RESULTS)/scan_chains.tsv run
	rm -f $(ALIGN)/6_0_align_released.txt $(ALIGN)/6_0_align_routed.def $(ALIGN)/6_0_align_lowered.txt \
	  $(ALIGN)/6_0_align_ant_released.txt $(ALIGN)/6_0_align_ant_routed.def $(ALIGN)/6_0_align_ant_lowered.txt
	for round in 1 2 3 4 5 6; do \
	  $(ALIGN_ORFS) RUN_SCRIPT=$(ROOT)/flow/held_route.tcl RUN_LOG_NAME_STEM=6_0_align_route_$$round \
	    ECO_STEM=6_0_align ECO_ROUND=$$round ECO_DIODES=0 run || exit 1; \
	  test -f $(ALIGN)/6_0_align_routed.def && break; \
	done; \
	test -f $(ALIGN)/6_0_align_routed.def || { echo "align: violations remain after 6 routing rounds"; exit 1; }
	python3 flow/def_splice.py --patched $(ALIGN)/6_0_align_patched.def --routed $(ALIGN)/6_0_align_routed.def \
	  --changed $(ALIGN)/6_0_align_rerouted.txt --out $(ALIGN)/6_0_align_patch_routed.def \
	  --added-out $(ALIGN)/6_0_align_patch_added.txt
	$(MAKE) --no-print-directory -f scripts/own.mk antenna-ratios ANTENNA_DB=$(ALIGN)/6_0_align_patch_routed.def \
	  OWN_OUT=$(ALIGN) ANTENNA_NAME=6_0_align_antenna_patch ANTENNA_SELECT=$(ALIGN_ANTENNA_SELECT) \
	  ANTENNA_NETS=$(ALIGN)/6_0_align_ant_changed.txt
	cp $(ALIGN)/6_0_align_patch_routed.def $(ALIGN)/6_0_align_ant_patched.def
	if [ -s $(ALIGN)/6_0_align_ant_changed.txt ]; then \
	  for round in 1 2 3 4 5 6; do \
	    $(ALIGN_ORFS) RUN_SCRIPT=$(ROOT)/flow/held_route.tcl RUN_LOG_NAME_STEM=6_0_align_ant_route_$$round \
	      ECO_STEM=6_0_align_ant ECO_ROUND=$$round ECO_DIODES=0 ECO_JUMPER_MARGIN=$(ALIGN_JUMPER_MARGIN) \
	      ECO_TOP_LAYER=$(ALIGN_TOP_LAYER) run || exit 1; \
	    test -f $(ALIGN)/6_0_align_ant_routed.def && break; \
	  done; \
	  test -f $(ALIGN)/6_0_align_ant_routed.def || { echo "align: antenna nets not routed after 6 rounds"; exit 1; }; \
	  python3 flow/def_splice.py --patched $(ALIGN)/6_0_align_ant_patched.def --routed $(ALIGN)/6_0_align_ant_routed.def \
	    --changed $(ALIGN)/6_0_align_ant_rerouted.txt --out $(ALIGN)/6_0_align_spliced.def \
	    --added-out $(ALIGN)/6_0_align_ant_added.txt || exit 1; \
	else \
	  cp $(ALIGN)/6_0_align_patch_routed.def $(ALIGN)/6_0_align_spliced.def; \
	  : > $(ALIGN)/6_0_align_ant_added.txt; \
	fi
	cat $(ALIGN)/6_0_align_patch_added.txt $(ALIGN)/6_0_align_ant_added.txt > $(ALIGN)/6_0_align_added.txt
	$(ALIGN_ORFS) RUN_SCRIPT=$(ROOT)/flow/align_finish.tcl RUN_LOG_NAME_STEM=6_0_align_finish \
	  ECO_SOURCE_DB=$(ROOT)/$(ECO)/6_final.odb run
	$(ALIGN_ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory -f scripts/own.mk antenna-ratios ANTENNA_DB=$(ALIGN)/6_final.odb \
	  OWN_OUT=$(ALIGN) ANTENNA_NAME=6_0_align_antenna_final
	cp $(ALIGN)/6_1_fill.sdc $(ALIGN)/6_final.sdc
	$(call final_timing,$(ALIGN),$(TIMING)/align)
	touch $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply. OpenSTA reports
# the first two only as warnings, so any warning fails the target. A
# flop taken off its clock must give such a warning.
ci-flow: place check-floorplan check-floorplan-rejects
	@mkdir -p $(CHECKS)
	$(OPENROAD) -log $(CHECKS)/macros_grid.log flow/check_macros_grid.tcl
	for mode in func shift mbist; do \
	  SDC_MODE=$$mode SPARES_USED=$(SPARES_USED) $(OPENROAD) -log $(CHECKS)/constraints_$$mode.log \
	    flow/check_constraints.tcl || exit 1; \
	done
	@if grep -E '^Warning|^\[(WARNING|ERROR) (STA|ORD|PDN|DPL|PSM)' $(CHECKS)/macros_grid.log $(CHECKS)/constraints_*.log; then \
	  echo "ci-flow: FAIL (messages above)"; exit 1; fi
	@SDC_MODE=func SPARES_USED= $(OPENROAD) -log $(CHECKS)/bad_unclocked.log tests/cases/bad_unclocked.tcl > /dev/null
	@grep -q '^Warning: unclocked register pin u_output.out_valid' $(CHECKS)/bad_unclocked.log \
	  || { echo "ci-flow: FAIL (a flop without its clock was not reported)"; exit 1; }
	@echo "ci-flow: PASS"

check-floorplan: place
	@mkdir -p $(CHECKS)
	SPARES_USED=$(SPARES_USED) $(OPENROAD) -log $(CHECKS)/floorplan.log scripts/check_floorplan.tcl \
	  || { echo "check-floorplan: FAIL"; exit 1; }

# The checker must reject a design with clk on the west edge, one
# whose chain 7 ends on a synchronizer's first stage, one with a spare
# group over a lane macro, and one with a spare listed as used that is
# still on its tie cell. Each case runs without the caller's spare list.
check-floorplan-rejects: place
	@mkdir -p $(CHECKS)
	SPARES_USED= $(OPENROAD) -log $(CHECKS)/bad_pin_side.log tests/cases/bad_pin_side.tcl; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-rejects: FAIL (bad case passed)"; exit 1; fi
	@grep -q 'FAIL pin side clk' $(CHECKS)/bad_pin_side.log \
	  || { echo "check-floorplan-rejects: FAIL (rejected for another reason)"; exit 1; }
	SPARES_USED= $(OPENROAD) -log $(CHECKS)/bad_chain_end.log tests/cases/bad_chain_end.tcl; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-rejects: FAIL (bad chain passed)"; exit 1; fi
	@grep -q 'FAIL scan chain 7:.*ends on first stage' $(CHECKS)/bad_chain_end.log \
	  || { echo "check-floorplan-rejects: FAIL (chain rejected for another reason)"; exit 1; }
	SPARES_USED= $(OPENROAD) -log $(CHECKS)/bad_spare.log tests/cases/bad_spare.tcl; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-rejects: FAIL (spare over a macro passed)"; exit 1; fi
	@grep -q 'FAIL spare groups:.*spare_5_.* inside a macro keep-out' $(CHECKS)/bad_spare.log \
	  || { echo "check-floorplan-rejects: FAIL (spare rejected for another reason)"; exit 1; }
	@echo spare_7_nand2_0 > $(CHECKS)/bad_spare_tied.txt
	SPARES_USED=$(CHECKS)/bad_spare_tied.txt $(OPENROAD) -log $(CHECKS)/bad_spare_tied.log tests/cases/bad_spare_tied.tcl; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-rejects: FAIL (used spare on a tie net passed)"; exit 1; fi
	@grep -q 'FAIL spare groups:.*spare_7_nand2_0/A on a tie net' $(CHECKS)/bad_spare_tied.log \
	  || { echo "check-floorplan-rejects: FAIL (used spare rejected for another reason)"; exit 1; }
	@echo "check-floorplan-rejects: PASS"

# Slow-corner setup before placement, without wires, and after global
# placement with estimated wires
timing: place
	@mkdir -p $(CHECKS)
	TIMING_STAGE=2_1_floorplan $(OPENROAD) -log $(CHECKS)/timing_floorplan.log flow/report_timing.tcl
	TIMING_STAGE=3_3_place_gp $(OPENROAD) -log $(CHECKS)/timing_placed.log flow/report_timing.tcl

# The five worst hold paths of each mode at the fast corner, on
# sign-off's extraction of a routed database ($(HOLD_DB) with the
# parasitics of $(HOLD_SIGNOFF)), and at both corners the paths through
# the cells listed in $(HOLD_THROUGH), if given
HOLD_DB      ?= $(ECO)/6_final.odb
HOLD_SIGNOFF ?= build/signoff/srp
HOLD_THROUGH ?=
HOLD_OUT     ?= $(CHECKS)/hold_$(notdir $(HOLD_SIGNOFF))
HOLD_SPEF_slow := slow_1p08V_125C.spef
HOLD_SPEF_fast := fast_1p32V_m40C.spef

hold-paths:
	@mkdir -p $(HOLD_OUT)
	@test -f $(HOLD_SIGNOFF)/parasitics/$(HOLD_SPEF_fast) || { echo "hold-paths: no fast extraction in $(HOLD_SIGNOFF)"; exit 1; }
	for corner in fast $(if $(HOLD_THROUGH),slow); do \
	  for mode in func shift mbist; do \
	    REPORT_DB=$(HOLD_DB) REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_THROUGH=$(HOLD_THROUGH) \
	      REPORT_SPEF=$(HOLD_SIGNOFF)/parasitics/$$(test $$corner = fast && echo $(HOLD_SPEF_fast) || echo $(HOLD_SPEF_slow)) \
	      $(OPENROAD) -log $(HOLD_OUT)/$${corner}_$$mode.log flow/report_hold.tcl || exit 1; \
	  done; \
	done
	@for mode in func shift mbist; do echo "mode $$mode"; sed -n '/Required   Actual/,/^$$/p' $(HOLD_OUT)/fast_$$mode.log | head -40; done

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

# The spare groups are ringed in red, each by its first tie cell
picture-routed: eco
	PICTURE_MARK='spare_*_tie_0' python3 flow/picture.py $(ECO)/6_final.def $(BUILD)/srp_routed.png $(LEFS)

# The spare groups are ringed in red, and the spares that the
# alignment-loss ECO used in blue
picture-align: align
	PICTURE_MARK='spare_*_tie_0' PICTURE_MARK_FILE=$(ALIGN)/spares_used.txt \
	  python3 flow/picture.py $(ALIGN)/6_final.def $(BUILD)/srp_align.png $(LEFS)

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

SIGNOFF       := signoff run signoff/srp.toml
ALIGN_SIGNOFF := signoff run signoff/srp_align.toml

# The bench builds of sign-off take one compiler process each for most
# of their time, so the flow runs beside them instead of after them.
ci: eco-source
	@mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory ci-signoff > build/signoff/ci-make.log 2>&1 & signoff=$$!; \
	$(MAKE) --no-print-directory ci-flow ci-early splice-rejects || status=1; \
	wait $$signoff || status=1; \
	cat build/signoff/ci-make.log; \
	exit $$status

# Both configurations side by side: lock, design and bench on each,
# mutants and coverage on the base
ci-signoff: eco-source
	@mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 9 --out build/signoff/ci > build/signoff/ci.log 2>&1 & base=$$!; \
	$(ALIGN_SIGNOFF) --only lock,design,bench -j 5 --out build/signoff/ci-align > build/signoff/ci-align.log 2>&1 & align=$$!; \
	wait $$base || status=1; \
	wait $$align || status=1; \
	cat build/signoff/ci.log build/signoff/ci-align.log; \
	exit $$status

# def_splice.py on a hand-written DEF pair: the good pair splices, and a
# moved cell or a held net that was routed again is refused
SPLICE_CASES := tests/cases/splice
.PHONY: splice-rejects
splice-rejects:
	@mkdir -p $(CHECKS)/splice
	python3 flow/def_splice.py --patched $(SPLICE_CASES)/patched.def --routed $(SPLICE_CASES)/routed.def \
	  --changed $(SPLICE_CASES)/changed.txt --out $(CHECKS)/splice/good.def --added-out $(CHECKS)/splice/good.txt
	@grep -q 'ROUTED Metal3' $(CHECKS)/splice/good.def || { echo "splice-rejects: FAIL (good pair lost its wiring)"; exit 1; }
	@for bad in bad_moved:'component u2 differs' bad_rerouted:'routed that are not changed'; do \
	  case=$${bad%%:*}; says=$${bad#*:}; \
	  if python3 flow/def_splice.py --patched $(SPLICE_CASES)/patched.def --routed $(SPLICE_CASES)/$$case.def \
	       --changed $(SPLICE_CASES)/changed.txt --out $(CHECKS)/splice/$$case.def \
	       --added-out $(CHECKS)/splice/$$case.txt > $(CHECKS)/splice/$$case.log 2>&1; then \
	    echo "splice-rejects: FAIL ($$case passed)"; exit 1; fi; \
	  grep -q "$$says" $(CHECKS)/splice/$$case.log || { echo "splice-rejects: FAIL ($$case rejected for another reason)"; exit 1; }; \
	done
	@echo "splice-rejects: PASS"

ci-early: place
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb -j 8 --out build/signoff/ci-early

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Every view comes from VIEW_DB and from the GDS and SPEF that the flow
# wrote beside it. The database of a known stage is brought up to date
# first; another one is taken as it stands. The default is the database
# of the post-route ECO.
VIEW_DB       ?= $(ECO)/6_final.odb
VIEW_GDS      := $(VIEW_DB:.odb=.gds)
VIEW_SPEF     := $(VIEW_DB:.odb=.spef)
VIEW_STAGE    := $(if $(filter $(ALIGN)/6_final.odb,$(VIEW_DB)),$(STAMPS)/align.done,$(if $(filter $(ECO)/6_final.odb,$(VIEW_DB)),$(STAMPS)/eco.done,$(if $(filter $(RESULTS)/6_final.odb,$(VIEW_DB)),$(STAMPS)/finish.done)))
VIEW_INPUTS   := $(VIEW_DB) $(VIEW_STAGE) flow/write_views.tcl
VIEWS         ?= $(BUILD)/views
VIEW_CORNERS  := slow typ fast
VIEW_MODES    := func shift mbist
VIEW_OPENROAD := openroad -no_splash -threads 2 -exit

ifneq ($(VIEW_STAGE),)
$(VIEW_DB) $(VIEW_GDS) $(VIEW_SPEF): $(VIEW_STAGE) ;
endif

.PHONY: views read-views view-rejects view-tables

views:   gds lef liberty netlist spef sdc
gds:     $(VIEWS)/srp.gds
lef:     $(VIEWS)/srp.lef
liberty: $(VIEW_CORNERS:%=$(VIEWS)/srp_%.lib)
netlist: $(VIEWS)/srp.v
spef:    $(VIEW_CORNERS:%=$(VIEWS)/srp_%.spef)
sdc:     $(VIEW_MODES:%=$(VIEWS)/srp_%.sdc)

$(VIEWS)/srp.gds: $(VIEW_GDS) $(VIEW_STAGE)
	@mkdir -p $(@D)
	cp $(VIEW_GDS) $@

# The abstract is kept only with its pins on their edges and layers,
# obstructions on Metal1 to TopMetal1 and nothing on TopMetal2
$(VIEWS)/srp.lef: $(VIEW_INPUTS) flow/check_lef.py
	@mkdir -p $(@D)
	VIEW=lef VIEW_DB=$(VIEW_DB) VIEW_FILE=$@.part $(VIEW_OPENROAD) -log $(VIEWS)/srp_lef.log flow/write_views.tcl
	python3 flow/check_lef.py $@.part > $(VIEWS)/srp_lef_check.log; status=$$?; \
	  cat $(VIEWS)/srp_lef_check.log; exit $$status
	mv $@.part $@

# srp.pg.v is the same netlist with supply pins
$(VIEWS)/srp.v: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW=netlist VIEW_DB=$(VIEW_DB) VIEW_FILE=$@.part VIEW_SUPPLY_FILE=$(VIEWS)/srp.pg.v \
	  $(VIEW_OPENROAD) -log $(VIEWS)/srp_netlist.log flow/write_views.tcl
	mv $@.part $@

# Sign-off extracts once and scales the capacitance unit at the slow
# and fast corners, and the views do the same
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ  := 1
SPEF_SCALE_fast := 0.88

$(VIEWS)/srp_%.spef: $(VIEW_SPEF) $(VIEW_STAGE)
	@mkdir -p $(@D)
	@test -n "$(SPEF_SCALE_$*)" || { echo "spef: no capacitance scale for corner $*"; exit 1; }
	sed -e 's/^\*C_UNIT .*/*C_UNIT $(SPEF_SCALE_$*) PF/' $(VIEW_SPEF) > $@.part
	@test "$$(grep -c '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@.part)" = 1 \
	  || { echo "spef: $@ has no single *C_UNIT $(SPEF_SCALE_$*) PF"; exit 1; }
	mv $@.part $@

# One corner per session, or every view takes the slow corner's
# clock-to-output times
$(VIEWS)/srp_%.lib: $(VIEWS)/srp_%.spef $(VIEW_INPUTS)
	VIEW=liberty VIEW_DB=$(VIEW_DB) VIEW_CORNER=$* VIEW_MODE=func VIEW_SPEF=$< VIEW_FILE=$@ \
	  $(VIEW_OPENROAD) -log $(VIEWS)/srp_$*_lib.log flow/write_views.tcl

# Each mode's constraints on the routed block at the slow corner, with
# the reference pins that its port budgets count from. A hand-off SDC
# is not kept if it sources a file, calls the clock-arrival procedures
# or names a folder of the installed tools.
sdc_foreign = grep -nE -e '^[[:space:]]*source[[:space:]]' -e 'mean_clock_arrival|at_mean_arrival|clock_arrival::' \
                -e '/opt/|/usr/local/' $(foreach folder,$(FLOW_HOME) $(PDK_ROOT),-e '$(folder)') $(1)

$(VIEWS)/srp_%.sdc: $(VIEWS)/srp_slow.spef $(VIEW_INPUTS) constraints/%.sdc constraints/srp.sdc
	VIEW=sdc VIEW_DB=$(VIEW_DB) VIEW_CORNER=slow VIEW_MODE=$* VIEW_SPEF=$< VIEW_FILE=$@.part \
	  $(VIEW_OPENROAD) -log $(VIEWS)/srp_$*_sdc.log flow/write_views.tcl
	@if $(call sdc_foreign,$@.part); then echo "sdc: $@ is not self-contained (lines above)"; exit 1; fi
	@grep -q '^create_clock -name clk ' $@.part || { echo "sdc: $@ has no clk"; exit 1; }
	mv $@.part $@

# ------------------------------------------------------------------
# Read-back of the views
# ------------------------------------------------------------------

# The LEF and each Liberty around one srp instance in OpenROAD, and the
# netlist with each corner's SPEF and each mode's SDC in OpenSTA
READ_DIR  := $(VIEWS)/read
READ_LOGS := $(VIEW_CORNERS:%=$(READ_DIR)/abstract_%.log) \
             $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(READ_DIR)/sta_$(mode)_%.log))

$(READ_DIR)/abstract_%.log: $(VIEWS)/srp.lef $(VIEWS)/srp_%.lib flow/read_views.tcl
	@mkdir -p $(@D)
	READ_STEP=abstract READ_VIEWS=$(VIEWS) READ_CORNER=$* READ_WORK=$(@D) \
	  openroad -no_splash -threads 1 -exit flow/read_views.tcl > $@.part 2>&1 \
	  || { tail -5 $@.part; echo "read-views: $@ stopped"; exit 1; }
	mv $@.part $@

read_mode   = $(word 1,$(subst _, ,$(1)))
read_corner = $(word 2,$(subst _, ,$(1)))

$(READ_DIR)/sta_%.log: $(VIEWS)/srp.v $(VIEW_CORNERS:%=$(VIEWS)/srp_%.spef) $(VIEW_MODES:%=$(VIEWS)/srp_%.sdc) flow/read_views.tcl
	@mkdir -p $(@D)
	READ_STEP=netlist READ_VIEWS=$(VIEWS) READ_MODE=$(call read_mode,$*) READ_CORNER=$(call read_corner,$*) \
	  sta -no_splash -threads 1 -exit flow/read_views.tcl > $@.part 2>&1 \
	  || { tail -5 $@.part; echo "read-views: $@ stopped"; exit 1; }
	mv $@.part $@

read-views: $(READ_LOGS) flow/read_views_check.py
	python3 flow/read_views_check.py $(READ_LOGS) > $(READ_DIR)/summary.txt; status=$$?; \
	  cat $(READ_DIR)/summary.txt; exit $$status

# Each check must reject a bad input: a pin moved to TopMetal2 and the
# Metal4 obstruction dropped, a LEF pin that the Liberty lacks, a log
# cut short, and srp.sdc, which sources the clock-arrival procedures
REJECTS := $(VIEWS)/rejects

view-rejects: $(VIEWS)/srp.lef $(VIEWS)/srp_slow.lib $(READ_DIR)/sta_func_slow.log
	@rm -rf $(REJECTS); mkdir -p $(REJECTS)/extra_pin
	@sed -e '/PIN scan_en/,/END scan_en/s/LAYER Metal2/LAYER TopMetal2/' -e '/LAYER Metal4 ;/{N;d}' \
	  $(VIEWS)/srp.lef > $(REJECTS)/bad_layers.lef
	@if python3 flow/check_lef.py $(REJECTS)/bad_layers.lef > $(REJECTS)/bad_layers.log; then \
	  echo "view-rejects: FAIL (bad_layers.lef passed)"; exit 1; fi
	@grep -q 'FAIL lef: pin scan_en on south edge, TopMetal2' $(REJECTS)/bad_layers.log \
	  && grep -q 'FAIL lef: no obstruction over the whole block on Metal4' $(REJECTS)/bad_layers.log \
	  || { echo "view-rejects: FAIL (bad_layers.lef rejected for another reason)"; exit 1; }
	@sed -e 's/^  PIN test_mode$$/  PIN test_enable\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal2 ;\n        RECT  2000 0 2000.2 0.72 ;\n    END\n  END test_enable\n&/' \
	  $(VIEWS)/srp.lef > $(REJECTS)/extra_pin/srp.lef
	@cp $(VIEWS)/srp_slow.lib $(REJECTS)/extra_pin/
	@READ_STEP=abstract READ_VIEWS=$(REJECTS)/extra_pin READ_CORNER=slow READ_WORK=$(REJECTS)/extra_pin \
	  openroad -no_splash -threads 1 -exit flow/read_views.tcl > $(REJECTS)/abstract_extra_pin.log 2>&1; \
	  if python3 flow/read_views_check.py $(REJECTS)/abstract_extra_pin.log > $(REJECTS)/extra_pin.log; then \
	  echo "view-rejects: FAIL (extra LEF pin passed)"; exit 1; fi
	@grep -q 'missing Liberty pin test_enable' $(REJECTS)/abstract_extra_pin.log \
	  || { echo "view-rejects: FAIL (extra LEF pin rejected for another reason)"; exit 1; }
	@sed -e '/^==== section violators/,$$d' $(READ_DIR)/sta_func_slow.log > $(REJECTS)/sta_cut_short.log
	@if python3 flow/read_views_check.py $(REJECTS)/sta_cut_short.log > $(REJECTS)/cut_short.log; then \
	  echo "view-rejects: FAIL (cut-short log passed)"; exit 1; fi
	@grep -q 'no section unconstrained' $(REJECTS)/cut_short.log \
	  || { echo "view-rejects: FAIL (cut-short log rejected for another reason)"; exit 1; }
	@if $(call sdc_foreign,constraints/srp.sdc) > $(REJECTS)/foreign_sdc.log; then :; else \
	  echo "view-rejects: FAIL (constraints/srp.sdc passed as self-contained)"; exit 1; fi
	@grep -q 'source /opt/signoff/sdc.tcl' $(REJECTS)/foreign_sdc.log \
	  || { echo "view-rejects: FAIL (constraints/srp.sdc rejected for another reason)"; exit 1; }
	@for log in bad_layers extra_pin cut_short; do echo "PASS view-rejects: $$(grep -m1 '^FAIL' $(REJECTS)/$$log.log)"; done
	@echo "PASS view-rejects: $$(head -1 $(REJECTS)/foreign_sdc.log)"

# ------------------------------------------------------------------
# Figure tables of the integration notes
# ------------------------------------------------------------------

# From the views, sign-off's solve and benches and the own checks of
# one run; VIEW_RUN names that run in every table
VIEW_RUN       ?= 9
VIEW_SIGNOFF   ?= build/signoff/srp
VIEW_CHECKS    ?= build/checks
VIEW_FLOORPLAN ?= $(CHECKS)/floorplan_final.log

view-tables: $(VIEWS)/srp.lef $(VIEW_MODES:%=$(VIEWS)/srp_%.sdc) $(VIEW_CORNERS:%=$(VIEWS)/srp_%.lib) flow/view_tables.py
	python3 flow/view_tables.py --run $(VIEW_RUN) --views $(VIEWS) --signoff $(VIEW_SIGNOFF) \
	  --checks $(VIEW_CHECKS) --floorplan $(VIEW_FLOORPLAN) --out doc/tables

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The own checks of the release judge the post-route ECO's database
# and the parasitics that sign-off extracted from it
RELEASE_OWN := OWN_RESULTS=$(ECO) OWN_SIGNOFF=build/signoff/srp

# The project's own checks, on the newest stage database and on the
# parasitics that sign-off extracted
own-checks:
	$(MAKE) --no-print-directory -f scripts/own.mk own-checks

own-rejects:
	$(MAKE) --no-print-directory -f scripts/own.mk own-rejects

# The floorplan check on the routed database of the post-route ECO:
# macros, pins, chains and spare groups as the layout ends
check-floorplan-final: eco
	@mkdir -p $(CHECKS)
	SPARES_USED=$(SPARES_USED) $(OPENROAD) -log $(CHECKS)/floorplan_final.log \
	  <(echo "read_db $(ECO)/6_final.odb; source scripts/check_floorplan.tcl") \
	  || { echo "check-floorplan-final: FAIL"; exit 1; }

# Every result is rebuilt from the sources before the full run: release
# 1.3's layout with its post-route ECO, and the alignment-loss ECO on
# it. Each configuration is signed off on its own database, and the own
# checks, the final floorplan check and the views' read-back run on
# both. Both sign-off runs go side by side (the record file is locked
# while each writes it). The own checks run whatever sign-off's
# verdict, and any failure fails.
ALIGN_OWN     := OWN_RESULTS=$(ALIGN) OWN_SIGNOFF=build/signoff/srp_align OWN_OUT=build/checks/align \
                 OWN_DESIGN=eco/design.json SPARES_USED=$(ALIGN)/spares_used.txt
ALIGN_VIEWS   := VIEW_DB=$(ALIGN)/6_final.odb VIEWS=$(BUILD)/views_align

check-floorplan-align: align
	@mkdir -p $(CHECKS)
	SPARES_USED=$(ALIGN)/spares_used.txt $(OPENROAD) -log $(CHECKS)/floorplan_align.log \
	  <(echo "read_db $(ALIGN)/6_final.odb; source scripts/check_floorplan.tcl") \
	  || { echo "check-floorplan-align: FAIL"; exit 1; }

signoff:
	rm -rf $(BUILD) build/eco build/signoff/srp build/signoff/srp_align build/checks
	$(MAKE) eco views
	$(MAKE) align eco-source
	$(MAKE) views $(ALIGN_VIEWS)
	$(MAKE) signoff-judge

# Sign-off and the own checks on the databases and views that the
# build holds: the second half of make signoff
.PHONY: signoff-judge
signoff-judge:
	status=0; \
	$(MAKE) --no-print-directory -f scripts/own.mk antenna-strict $(RELEASE_OWN) ANTENNA_THREADS=1 \
	  > build/antenna_strict_srp.log 2>&1 & strict_base=$$!; \
	$(MAKE) --no-print-directory -f scripts/own.mk antenna-strict $(ALIGN_OWN) ANTENNA_THREADS=1 \
	  > build/antenna_strict_srp_align.log 2>&1 & strict_align=$$!; \
	$(SIGNOFF) -j 6 --record > build/signoff_srp.log 2>&1 & base=$$!; \
	$(ALIGN_SIGNOFF) -j 6 --record > build/signoff_srp_align.log 2>&1 & align=$$!; \
	wait $$base || status=1; \
	wait $$align || status=1; \
	cat build/signoff_srp.log build/signoff_srp_align.log; \
	$(MAKE) own-checks $(RELEASE_OWN) || status=1; \
	$(MAKE) own-checks $(ALIGN_OWN) || status=1; \
	$(MAKE) check-floorplan-final || status=1; \
	$(MAKE) check-floorplan-align || status=1; \
	$(MAKE) read-views || status=1; \
	$(MAKE) read-views $(ALIGN_VIEWS) || status=1; \
	$(MAKE) hold-paths HOLD_DB=$(ECO)/6_final.odb HOLD_SIGNOFF=build/signoff/srp || status=1; \
	$(MAKE) hold-paths HOLD_DB=$(ALIGN)/6_final.odb HOLD_SIGNOFF=build/signoff/srp_align \
	  HOLD_THROUGH=$(ALIGN)/spares_used.txt || status=1; \
	$(MAKE) picture-align || status=1; \
	wait $$strict_base || status=1; \
	wait $$strict_align || status=1; \
	cat build/antenna_strict_srp.log build/antenna_strict_srp_align.log; \
	exit $$status
