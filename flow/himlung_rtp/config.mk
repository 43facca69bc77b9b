# ============================================================================
# config.mk : himlung_rtp flow settings
# ============================================================================

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LEVEL_DIR    := $(PROJECT_ROOT)/flow/himlung_rtp
export HOOK_DIR     := $(PROJECT_ROOT)/flow/scripts

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = himlung_rtp
export DESIGN_NICKNAME = himlung_rtp
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/rtp_pkg.sv \
                        $(filter-out %/rtp_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/himlung_rtp.sdc

# SDC_FILE is unset in later stages, so the hooks read it under this name
export RTP_SDC_FILE = $(SDC_FILE)

# the constraints' flow mode: func with the test ports left free
export FLOW_SDC_MODE = flow

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist

# The partition is hardened once and comes in as its placed views.
PARTITION_RESULTS ?= $(PROJECT_ROOT)/build/rtp_partition/results/ihp-sg13g2/rtp_partition/base

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
                              $(PARTITION_RESULTS)/rtp_partition.lef
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds) \
                              $(PARTITION_RESULTS)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(PARTITION_RESULTS)/rtp_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(PARTITION_RESULTS)/rtp_partition_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The partition's SRAM wrappers are read with the rest of the RTL, though
# never elaborated here, so synthesis knows their macros too.
PARTITION_SRAMS        = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS) $(PARTITION_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Synthesis maps at the slow corner and leaves the partition a black box,
# so it needs none of the partition's views.
export CORNERS          = slow fast
export LIB_FILES        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export SYNTH_BLACKBOXES = rtp_partition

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
# The die is two partition rows (1345.68 um each) and a 151.20 um spine (40
# rows) high, 2842.56 um of core plus 11.34 um above and below.  At 1.5:1
# (4297.92 um wide) the column was 369 um: the window filter spilled into
# the spine's west half, where the partitions' pins are, and global routing
# overflowed there by about 17,000 with a 151.20 or 170.10 um spine.  The
# die is therefore as wide as the outline's area goal allows, 4380.96 um
# (1.529:1, 12.55 mm2 against at most 12.6), which leaves a 452.16 um
# column, and global placement keeps the spine's west half free of cells.
# The top's own area is then 1,957,000 um2.
export DIE_AREA  ?= 0 0 4380.96 2865.24
export CORE_AREA ?= 10.08 11.34 4370.88 2853.90

# plain channel between the partition columns, and the east margin
export CHANNEL_UM     = 20.16
export EAST_MARGIN_UM = 10.08

export MAKE_TRACKS         = $(HOOK_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(LEVEL_DIR)/fastroute.tcl
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(HOOK_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(HOOK_DIR)/tapcell.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LEVEL_DIR)/pdn_trim.tcl

# Spine length east of the column that global placement leaves free: all
# of it up to the plain channel.  With only its first 400 um free, global
# routing still overflowed by about 460 over the west partitions' pins.
export SPINE_KEEPOUT_UM ?= 2000

export MACRO_HALO_UM    = 10.08
export MACRO_PLACE_HALO = $(MACRO_HALO_UM) $(MACRO_HALO_UM)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# At 52% of the own area the column would run near 75%.  A target density
# of 0.60 lets the placer move what does not fit into the spine's west end.
export PLACE_DENSITY          ?= 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(LEVEL_DIR)/dont_use.tcl
export POST_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/place/unblock.tcl
export PRE_RESIZE_TCL         = $(LEVEL_DIR)/place/resize.tcl
export POST_DETAIL_PLACE_TCL  = $(LEVEL_DIR)/place/repair.tcl

# Repair buffers on nets that cross a partition start out on top of it, and
# the nearest free rows may lie in the spine, hundreds of microns away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {800 1600}

# improve_placement stops with 'bad optional access' after such moves, so
# only the legalizer runs here.
export ENABLE_DPO = 0

# Eight chains on test_si[7:0] and test_so[7:0], each through one of the
# partitions' chains first.
export SCAN_CHAINS = 8
export SCAN_BLOCK  = rtp_partition

# Wire values per micron come from a correlation of the placement estimate
# with sign-off's extraction of the routed top (runs/wire_rc.rst).  On nets
# of 500 um and more, 95% of nets extract at most 1.317 times the fitted
# capacitance, so electrical repair keeps 1 - 1/1.317, or 25%, in hand.
# The fitted estimate read 99% of the 330 worst setup endpoints at most
# 0.31 ns better than extraction, so setup is repaired to 0.3 ns.
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/wire_rc.tcl
export CAP_MARGIN            = 25
export SLEW_MARGIN           = 25
export SETUP_SLACK_MARGIN    = 0.3

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree as well.  The partitions join
# through a trunk built by hand after the tree builder has made the top's
# own tree, which is then delayed to the partitions' flip-flops.  With a
# buffer every 150 um that tree was 5 ns deep across the column and the
# spine, so its buffers stand 500 um apart.  The builder also delayed the
# register tree by over 4 ns to match the clock gates and SRAMs, so it
# builds without insertion delays.  CTS_ARGS replaces the stock flags, so
# all are given.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 500
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LEVEL_DIR)/cts/trunk.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/cts/balance.tcl
export HOLD_SLACK_MARGIN      = 0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The layers are set at the floorplan.  The rest is kept apart, so that a
# change there reruns the flow from global routing.
# TopMetal2 carries the horizontal routes over the partitions, whose own
# routing ends on TopMetal1.  Without it the spine alone carried them and
# global routing overflowed there.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

include $(LEVEL_DIR)/route.mk

# ----------------------------------------------------------------------------
# Run control
# ----------------------------------------------------------------------------
export NUM_CORES           ?= 4
export OR_SEED             ?= 1
export SKIP_REPORT_METRICS ?= 0
