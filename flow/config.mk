# ------------------------------------------------------------------
# config.mk
# Flow settings of the srp block
# ------------------------------------------------------------------

export DESIGN_NAME     = srp
export DESIGN_NICKNAME = srp
export PLATFORM        = ihp-sg13g2

SRP_ROOT   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_VIEWS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAM   = RM_IHPSG13_2P_512x32_c2_bm_bist
STORE_SRAM  = RM_IHPSG13_1P_512x32_c2_bm_bist

# Pinned so that runs repeat
export NUM_CORES = 8

# ------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------

design_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(SRP_ROOT)/design.json $(1) 2>/dev/null)

ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(SRP_ROOT)/,$(call design_key,files))
endif
export VERILOG_INCLUDE_DIRS := $(addprefix $(SRP_ROOT)/,$(call design_key,inc))
export SDC_FILE             = $(SRP_ROOT)/constraints/flow.sdc
export SRP_SDC_FILE         = $(SRP_ROOT)/constraints/flow.sdc

# ------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------

export ADDITIONAL_LEFS      = $(SRAM_VIEWS)/lef/$(LANE_SRAM).lef \
                              $(SRAM_VIEWS)/lef/$(STORE_SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_VIEWS)/gds/$(LANE_SRAM).gds \
                              $(SRAM_VIEWS)/gds/$(STORE_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib \
                              $(SRAM_VIEWS)/lib/$(STORE_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib \
                              $(SRAM_VIEWS)/lib/$(STORE_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEWS)/lib/$(LANE_SRAM)_typ_1p20V_25C.lib \
                              $(SRAM_VIEWS)/lib/$(STORE_SRAM)_typ_1p20V_25C.lib

# Sign-off checks hold at the typical corner too
export CORNERS   = slow typ fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire and via resistance as sign-off extracts them
export LAYER_PARASITICS_FILE = $(SRP_ROOT)/flow/layer_rc.tcl

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 8333

# The speed script maps slower logic on this kit at size. ABC's own
# buffers are removed at the floorplan stage, where cells are counted.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The die-area goal was set at RTL freeze from 804,216 um2 of routed
# standard cells. The lane change after the freeze removed about 46,000
# um2 of them, so the core is the smallest 1.6:1 outline inside that
# goal: 5,368 sites by 426 rows, die 4,240,470 um2 against its lower
# bound of 4,240,000. Margins are whole sites and rows, so tracks at
# the die origin line up with the cells.
SITE_WIDTH  = 0.48
ROW_HEIGHT  = 3.78
CORE_SITES  = 5368
CORE_ROWS   = 426
MARGIN_X    = 10.08
MARGIN_Y    = 11.34

CORE_WIDTH  := $(shell awk 'BEGIN { printf "%.2f", $(CORE_SITES) * $(SITE_WIDTH) }')
CORE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(CORE_ROWS) * $(ROW_HEIGHT) }')

export CORE_AREA = $(MARGIN_X) $(MARGIN_Y) \
                   $(shell awk 'BEGIN { printf "%.2f %.2f", $(MARGIN_X) + $(CORE_WIDTH), $(MARGIN_Y) + $(CORE_HEIGHT) }')
export DIE_AREA  = 0 0 \
                   $(shell awk 'BEGIN { printf "%.2f %.2f", 2 * $(MARGIN_X) + $(CORE_WIDTH), 2 * $(MARGIN_Y) + $(CORE_HEIGHT) }')

export MAKE_TRACKS        = $(SRP_ROOT)/flow/tracks.tcl
export POST_FLOORPLAN_TCL = $(SRP_ROOT)/flow/scan_replace.tcl

# ------------------------------------------------------------------
# Macros, rows and grid
# ------------------------------------------------------------------

# The keep-out is 30 um east and west, so the 60 um gap between the
# lane columns holds no rows, and 20 um north and south
export MACRO_PLACEMENT_TCL = $(SRP_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO    = 30 20
export TAPCELL_TCL         = $(SRP_ROOT)/flow/rows.tcl
export PDN_TCL             = $(SRP_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(SRP_ROOT)/flow/supply_pins.tcl

# ------------------------------------------------------------------
# Pins and placement
# ------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL   = $(SRP_ROOT)/flow/pins.tcl
export IO_PLACER_H            = Metal3
export IO_PLACER_V            = Metal2

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spare cells are fixed on their grid before the placer runs, and
# chains are stitched once the cells have places
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(SRP_ROOT)/flow/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SRP_ROOT)/flow/scan_stitch.tcl

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

# The kit's Liberty allows a fanout of 8, clock nets included
export CTS_CLUSTER_SIZE       = 8

# A buffer every 100 um cost 0.12 ns a step on the 1 mm runs from the
# root to the unit gates. On Metal4 a sg13g2_buf_16 drives 300 um with
# a few picoseconds of wire delay.
export CTS_BUF_DISTANCE       = 300
export PRE_CTS_TCL            = $(SRP_ROOT)/flow/pre_cts.tcl

# Repair waits for the port budgets of the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SRP_ROOT)/flow/post_cts.tcl

# Margins of the repair after the tree. The estimates carry sign-off's
# capacitance scale, and repair runs again after global routing
# (grt_repair.tcl), so the margins only cover the detours of routing.
export SETUP_SLACK_MARGIN     = 0.20
export HOLD_SLACK_MARGIN      = 0.10

# The stock repair after global routing is replaced by grt_repair.tcl,
# which repairs setup and hold with margins of its own
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(SRP_ROOT)/flow/grt_repair.tcl
export SKIP_ANTENNA_REPAIR     = 1

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL     = $(SRP_ROOT)/flow/fastroute.tcl

# ------------------------------------------------------------------
# Detailed routing and fill
# ------------------------------------------------------------------

export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(SRP_ROOT)/flow/fill.tcl

# Antennas are repaired after global routing, and the nets that the
# detailed routes break again are repaired in antenna.tcl, which lifts
# the fill for the diodes. The router's own repair has no room for them.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL        = $(SRP_ROOT)/flow/antenna.tcl
