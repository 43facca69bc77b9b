# ============================================================================
# config.mk : rtp_partition flow settings
# ============================================================================

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LEVEL_DIR    := $(PROJECT_ROOT)/flow/rtp_partition
export HOOK_DIR     := $(PROJECT_ROOT)/flow/scripts

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = rtp_partition
export DESIGN_NICKNAME = rtp_partition
export PLATFORM        = ihp-sg13g2

# the partition's own sources, as its design description lists them, so that
# synthesis fails if one is missing and a top module's change leaves the
# partition's stages current
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/rtp_partition.json'))['files']))"))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rtp_partition.sdc

# SDC_FILE is unset in later stages, so the hooks read it under this name
export RTP_SDC_FILE = $(SDC_FILE)

# the constraints' flow mode: func with the test ports left free
export FLOW_SDC_MODE = flow

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# synthesis and the single-corner steps see the slow corner
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# no pad ring, so the platform must not load the pad views
export LOAD_ADDITIONAL_FILES = 0

# dfrbp_1 carries an unused Q_N and maps to the larger sdfrbp_1
export DONT_USE_CELLS += sg13g2_dfrbp_1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang

# Register arrays behind per-entry clock gates must stay registers.  slang
# would otherwise infer a memory with one write clock per entry, and
# memory_map refuses to map it.
export SYNTH_SLANG_ARGS       = --no-implicit-memories
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7270
export REMOVE_ABC_BUFFERS     = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The first routed partition (1759.20 x 1353.24 um core) held 1,371,000
# um2 of cells and SRAMs after its clock tree, repair and ECO, or 57.6%.
# 54% needs a core of 2.539 mm2.  The outline leaves the partition about
# 1.44:1 (specification, section 10.2): 3998 sites by 350 rows, 1919.04 x
# 1323.00 um.  The die adds 10.08 um at the sides and 11.34 um (three rows)
# at top and bottom, 1939.20 x 1345.68 um or 2.610 mm2.
export DIE_AREA  ?= 0 0 1939.20 1345.68
export CORE_AREA ?= 10.08 11.34 1929.12 1334.34

export MAKE_TRACKS         = $(HOOK_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(HOOK_DIR)/fastroute.tcl
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(HOOK_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(HOOK_DIR)/tapcell.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

export MACRO_HALO_UM    = 10
export MACRO_PLACE_HALO = $(MACRO_HALO_UM) $(MACRO_HALO_UM)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          ?= 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL         = $(HOOK_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(HOOK_DIR)/place_repair.tcl

# two chains on test_si[1:0] and test_so[1:0]
export SCAN_CHAINS = 2

# Sign-off's extraction found a register output 11% over its capacitance
# limit, so electrical repair overfixes by 20%.
export CAP_MARGIN  = 20
export SLEW_MARGIN = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree as well.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HOOK_DIR)/post_cts.tcl
# Sign-off read hold 0.1 ns worse than the flow at the fast corner on SRAM
# data inputs, so hold repair keeps 0.15 ns.
export HOLD_SLACK_MARGIN      = 0.15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The layers are set at the floorplan.  The rest is kept apart, so that a
# change there reruns the flow from global routing.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

include $(LEVEL_DIR)/route.mk

# ----------------------------------------------------------------------------
# Run control
# ----------------------------------------------------------------------------
export NUM_CORES           ?= 4
export OR_SEED             ?= 1
export SKIP_REPORT_METRICS ?= 0
