# ============================================================================
# flow.mk : synthesis, floorplan and placement of both levels
# ============================================================================

# Each stage's database is a file target, so make reruns a level from the
# first stage whose inputs changed.  ORFS runs in build/LEVEL as its work
# home, with its own results, logs and reports there.

FLOW_VARIANT ?= base
# Threads are pinned: the runs named in the README and runs/ were made
# with 8, and a different count can place and route differently.
NUM_CORES    ?= 8
FLOW_RTL     := $(sort $(wildcard rtl/*.sv))

FLOW_HOOKS   := $(wildcard flow/scripts/*.tcl)

flow_results = build/$(1)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)
# The flow's own make runs one stage at a time: its do- targets do not
# name each other, and under make -j a level's route and fill stages
# started together, the fill stage before its input existed.
flow_orfs    = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
               WORK_HOME=$(abspath build/$(1)) \
               FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
               PARTITION_RESULTS=$(abspath $(PARTITION_HANDOFF))

PARTITION_RESULTS := $(call flow_results,rtp_partition)
TOP_RESULTS       := $(call flow_results,himlung_rtp)

# The partition is handed to the top after its timing ECO, from the eco
# variant's results: layout, views and final netlist.
PARTITION_HANDOFF := build/rtp_partition/results/ihp-sg13g2/rtp_partition/eco
PARTITION_VIEWS   := $(PARTITION_HANDOFF)/rtp_partition.lef \
                     $(PARTITION_HANDOFF)/rtp_partition_slow.lib \
                     $(PARTITION_HANDOFF)/rtp_partition_typ.lib \
                     $(PARTITION_HANDOFF)/rtp_partition_fast.lib

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates:
# a fresh checkout over a kept build folder reruns nothing that is still
# current.  Each stamp holds the checksums of one stage's source files and
# is rewritten only when they differ, so its date moves only then.
.PHONY: FORCE
FORCE:

define content_stamp
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum /dev/null $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $$@ changed"; fi
endef

flow_stamp = build/$(1)/stamps/$(FLOW_VARIANT)/$(2).sha256

# An ECO round on a routed database, $(1) level and $(2) round, is stamped
# in the same way from its scripts
eco_stamp = build/$(1)/stamps/$(2)_scripts.sha256

# source files of each stage of a level
# the partition reads only the sources its design description lists
PARTITION_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rtp_partition.json'))['files']))")
flow_rtl_rtp_partition := $(PARTITION_RTL)
flow_rtl_himlung_rtp   := $(FLOW_RTL)
flow_inputs_synth      = $(flow_rtl_$(1)) constraints/$(1).sdc flow/$(1)/config.mk
flow_inputs_floorplan  = $(wildcard flow/$(1)/*.tcl) flow/scripts/make_tracks.tcl \
                         flow/scripts/fastroute.tcl flow/scripts/scan_replace.tcl \
                         flow/scripts/tapcell.tcl flow/scripts/pin_util.tcl
flow_inputs_place      = flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl \
                         $(wildcard flow/$(1)/place/*.tcl)
flow_inputs_cts        = flow/scripts/post_cts.tcl $(wildcard flow/$(1)/cts/*.tcl)
flow_inputs_grt        = flow/$(1)/route.mk $(wildcard flow/$(1)/grt/*.tcl) \
                         flow/scripts/sram_pin_diodes.tcl
flow_inputs_route      = $(wildcard flow/$(1)/route/*.tcl flow/$(1)/route/*.mk)
flow_inputs_final      = $(wildcard flow/$(1)/final/*.tcl)

# Settings of the detailed routing stage alone (route_stage_vars_LEVEL),
# kept apart from config.mk so that a change there reruns only that stage
include $(wildcard flow/*/route/stage.mk)

# ----------------------------------------------------------------------------
# Clock pins at the typical corner
# ----------------------------------------------------------------------------
# Sign-off holds every clock pin to 150 ps of slew at the typical corner.
# Each ECO round measures its input layout and its own in a session with
# the typical corner alone (flow/scripts/clock_slew.tcl), buffers the pins
# over the target ahead of its repair and stops on any left after its
# routes.  The target leaves 10 ps under sign-off's limit; the measurement
# read 170.504 ps where sign-off read 170.5 ps (himlung_rtp_eco2_7).  The
# trunk's guides and layers are held in the rounds by
# flow/scripts/route_checks.tcl.
CLOCK_SLEW_TARGET_PS := 140
CLOCK_SLEW_SCRIPTS   := flow/scripts/clock_slew.tcl flow/scripts/route_checks.tcl

# The top's flow lists no typical view of the partition (its stages time
# the slow and fast corners only), so the sessions with the typical corner
# are given the partition's typical Liberty here; the top's own
# configuration, whose change would rebuild every stage, stays as it is.
TOP_TYP_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                $(abspath $(PARTITION_HANDOFF))/rtp_partition_typ.lib

clock_slew_vars_rtp_partition := CLOCK_SLEW_TARGET_PS=$(CLOCK_SLEW_TARGET_PS)
clock_slew_vars_himlung_rtp   := CLOCK_SLEW_TARGET_PS=$(CLOCK_SLEW_TARGET_PS) CLOCK_SLEW_TYP_LIBS="$(TOP_TYP_LIBS)"

# ----------------------------------------------------------------------------
# Stages of one level: $(1) level, $(2) views of hardened blocks
# ----------------------------------------------------------------------------
define flow_level

$(foreach stage,synth floorplan place cts grt route final,
$(call content_stamp,$(call flow_stamp,$(1),$(stage)),$(call flow_inputs_$(stage),$(1))))

$(call flow_results,$(1))/1_2_yosys.v: $(call flow_stamp,$(1),synth)
	$(call flow_orfs,$(1)) clean_synth
	$(call flow_orfs,$(1)) $(abspath $(call flow_results,$(1))/1_2_yosys.v)

$(call flow_results,$(1))/1_synth.odb: $(call flow_results,$(1))/1_2_yosys.v $(2)
	$(call flow_orfs,$(1)) do-1_synth

$(call flow_results,$(1))/2_floorplan.odb: $(call flow_results,$(1))/1_synth.odb \
    $(call flow_stamp,$(1),floorplan)
	$(call flow_orfs,$(1)) do-floorplan

$(call flow_results,$(1))/3_place.odb: $(call flow_results,$(1))/2_floorplan.odb \
    $(call flow_stamp,$(1),place)
	$(call flow_orfs,$(1)) do-place

$(call flow_results,$(1))/4_cts.odb: $(call flow_results,$(1))/3_place.odb \
    $(call flow_stamp,$(1),cts)
	$(call flow_orfs,$(1)) do-cts

$(call flow_results,$(1))/5_1_grt.odb: $(call flow_results,$(1))/4_cts.odb \
    $(call flow_stamp,$(1),grt)
	$(call flow_orfs,$(1)) do-5_1_grt

$(call flow_results,$(1))/5_route.odb: $(call flow_results,$(1))/5_1_grt.odb \
    $(call flow_stamp,$(1),route)
	$(call flow_orfs,$(1)) $(route_stage_vars_$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(call flow_results,$(1))/6_final.odb: $(call flow_results,$(1))/5_route.odb \
    $(call flow_stamp,$(1),final)
	$(call flow_orfs,$(1)) do-finish

$(call flow_results,$(1))/6_final.gds: $(call flow_results,$(1))/6_final.odb
	$(call flow_orfs,$(1)) do-gds

# placed slack by path class, into the level's reports
report-$(1): $(call flow_results,$(1))/3_place.odb
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(abspath flow/scripts/report_placed.tcl)

.PHONY: netlist-$(1) synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) \
        route-$(1) final-$(1) gds-$(1) report-$(1) clean-$(1)
netlist-$(1): $(call flow_results,$(1))/1_2_yosys.v
synth-$(1): $(call flow_results,$(1))/1_synth.odb
floorplan-$(1): $(call flow_results,$(1))/2_floorplan.odb
place-$(1): $(call flow_results,$(1))/3_place.odb
cts-$(1): $(call flow_results,$(1))/4_cts.odb
grt-$(1): $(call flow_results,$(1))/5_1_grt.odb
route-$(1): $(call flow_results,$(1))/5_route.odb
final-$(1): $(call flow_results,$(1))/6_final.odb
gds-$(1): $(call flow_results,$(1))/6_final.gds

clean-$(1):
	rm -rf build/$(1)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT) \
	       build/$(1)/logs/ihp-sg13g2/$(1)/$(FLOW_VARIANT) \
	       build/$(1)/reports/ihp-sg13g2/$(1)/$(FLOW_VARIANT) \
	       build/$(1)/objects/ihp-sg13g2/$(1)/$(FLOW_VARIANT) \
	       build/$(1)/stamps/$(FLOW_VARIANT)

endef

# The top's layout follows the partition's outline and pins (LEF) and its
# timing (the three Liberty views, which the top's placement, clock tree
# and repairs read), so every stage of the top from its synthesis database
# on is run again when the content of any of the four views changes.  A
# build from an empty folder then gives the same top as a working build.
PARTITION_VIEWS_STAMP := build/himlung_rtp/stamps/$(FLOW_VARIANT)/partition_views.sha256
$(eval $(call content_stamp,$(PARTITION_VIEWS_STAMP),$(PARTITION_VIEWS)))
$(PARTITION_VIEWS_STAMP): $(PARTITION_VIEWS)

$(eval $(call flow_level,rtp_partition,))
$(eval $(call flow_level,himlung_rtp,$(PARTITION_VIEWS_STAMP)))

# ----------------------------------------------------------------------------
# Timing ECO of each level
# ----------------------------------------------------------------------------
# Repair on the routed database (flow/LEVEL/eco), written as the fill stage
# of the eco variant, whose final report and GDS the flow then writes as
# for any variant.  The repair reads sign-off's extraction of the routed
# base at the slow and fast corners (build/signoff/LEVEL_base_rc).  The
# round of each level routes again only the nets that it touches
# (flow/scripts/eco_touched.tcl).
# $(1) level, $(2) its eco results, $(3) the shared script.
define eco_level

$(call content_stamp,$(call eco_stamp,$(1),eco),$(wildcard flow/$(1)/eco/*.tcl) $(3) $(CLOCK_SLEW_SCRIPTS))

build/signoff/$(1)_base_rc/parasitics/slow_1p08V_125C.spef: $(call flow_results,$(1))/6_final.odb
	signoff run signoff/$(1).toml -D variant=base --only parasitics -j $$(SIGNOFF_J) \
	  --out build/signoff/$(1)_base_rc

$(2)/6_1_fill.odb: $(call flow_results,$(1))/6_final.odb \
    build/signoff/$(1)_base_rc/parasitics/slow_1p08V_125C.spef \
    $(call eco_stamp,$(1),eco)
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(abspath flow/$(1)/eco/eco_timing.tcl) \
	  ECO_RESULTS=$(abspath $(2)) RUN_LOG_NAME_STEM=eco_timing \
	  ECO_SPEF_DIR=$(abspath build/signoff/$(1)_base_rc/parasitics) $(clock_slew_vars_$(1))

$(2)/6_final.odb: $(2)/6_1_fill.odb
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
	$(call flow_orfs,$(1)) FLOW_VARIANT=eco do-6_report

$(2)/6_final.gds: $(2)/6_final.odb
	$(call flow_orfs,$(1)) FLOW_VARIANT=eco do-gds

.PHONY: eco-$(1)
eco-$(1): $(2)/6_final.gds

endef

TOP_ECO := build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/eco

$(eval $(call eco_level,rtp_partition,$(PARTITION_HANDOFF),flow/scripts/eco_touched.tcl))
$(eval $(call eco_level,himlung_rtp,$(TOP_ECO),flow/scripts/eco_touched.tcl))

# ----------------------------------------------------------------------------
# Second ECO round of the top
# ----------------------------------------------------------------------------
# The router of the first round lays out again some nets that the round
# did not touch, around the ones it routes, and such a net can come out
# over a limit that the round's repair had met on the base's extraction
# (run record "Top closure of the configuration change", section 5).  The
# second round repairs the first round's layout on sign-off's extraction
# of it, with the procedures of the first (flow/himlung_rtp/eco2).
TOP_ECO2 := build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/eco2

$(eval $(call content_stamp,$(call eco_stamp,himlung_rtp,eco2),$(wildcard flow/himlung_rtp/eco2/*.tcl flow/himlung_rtp/eco/*.tcl) flow/scripts/eco_touched.tcl $(CLOCK_SLEW_SCRIPTS)))

build/signoff/himlung_rtp_eco_rc/parasitics/slow_1p08V_125C.spef: $(TOP_ECO)/6_final.odb
	signoff run signoff/himlung_rtp.toml -D variant=eco --only parasitics -j $(SIGNOFF_J) \
	  --out build/signoff/himlung_rtp_eco_rc

$(TOP_ECO2)/6_1_fill.odb: $(TOP_ECO)/6_final.odb \
    build/signoff/himlung_rtp_eco_rc/parasitics/slow_1p08V_125C.spef \
    $(call eco_stamp,himlung_rtp,eco2)
	$(call flow_orfs,himlung_rtp) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/himlung_rtp/eco2/eco_timing.tcl) \
	  ECO_RESULTS=$(abspath $(TOP_ECO2)) RUN_LOG_NAME_STEM=eco2_timing \
	  ECO_SPEF_DIR=$(abspath build/signoff/himlung_rtp_eco_rc/parasitics) $(clock_slew_vars_himlung_rtp)

$(TOP_ECO2)/6_final.odb: $(TOP_ECO2)/6_1_fill.odb
	cp $(TOP_ECO2)/6_1_fill.sdc $(TOP_ECO2)/6_final.sdc
	$(call flow_orfs,himlung_rtp) FLOW_VARIANT=eco2 do-6_report

$(TOP_ECO2)/6_final.gds: $(TOP_ECO2)/6_final.odb
	$(call flow_orfs,himlung_rtp) FLOW_VARIANT=eco2 do-gds

.PHONY: eco2-himlung_rtp
eco2-himlung_rtp: $(TOP_ECO2)/6_final.gds

# the top that is handed off
TOP_HANDOFF := $(TOP_ECO2)

eco_orfs = $(call flow_orfs,rtp_partition) FLOW_VARIANT=eco

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# One session for each corner: with both loaded, the fast view would get
# the slow clock-to-output and hide hold misses at the top.  Each view then
# gets a library name of its own, because the timer keeps only the first of
# two libraries that share a name.  The views come from the partition after
# its ECO.
#
# The views are written from the final SDC without its set_driving_cell
# lines: write_timing_model counts the clock port's driving cell into every
# arc (about 25 ps), so that a top read hold through the view better than
# flat timing does.  The sessions read 6_views.odb, .spef and .sdc, a link
# to the final database and extraction and the filtered SDC, which the
# flow's SDC lookup takes for that stem; the three go again afterwards.
# $(1) results folder.
define views_source
	ln -sfn 6_final.odb $(1)/6_views.odb
	ln -sfn 6_final.spef $(1)/6_views.spef
	grep -v '^set_driving_cell' $(1)/6_final.sdc > $(1)/6_views.sdc
	@if grep -q 'driving_cell' $(1)/6_views.sdc; then echo "views: set_driving_cell left in $(1)/6_views.sdc"; exit 1; fi
endef
define views_clean
	rm -f $(1)/6_views.odb $(1)/6_views.spef $(1)/6_views.sdc
endef

$(PARTITION_VIEWS) &: $(PARTITION_HANDOFF)/6_final.odb
	$(call views_source,$(PARTITION_HANDOFF))
	$(eco_orfs) do-generate_abstract CORNERS=fast ABSTRACT_SOURCE=6_views
	$(eco_orfs) do-generate_abstract CORNERS=typ ABSTRACT_SOURCE=6_views
	$(eco_orfs) do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=6_views
	$(call views_clean,$(PARTITION_HANDOFF))
	sed -i '1s/^library (rtp_partition)/library (rtp_partition_fast)/' $(PARTITION_HANDOFF)/rtp_partition_fast.lib
	sed -i '1s/^library (rtp_partition)/library (rtp_partition_typ)/' $(PARTITION_HANDOFF)/rtp_partition_typ.lib
	sed -i '1s/^library (rtp_partition)/library (rtp_partition_slow)/' $(PARTITION_HANDOFF)/rtp_partition_slow.lib

.PHONY: abstract-rtp_partition
abstract-rtp_partition: $(PARTITION_VIEWS)

# the top's own views for hand-off, written the same way
TOP_VIEWS := $(TOP_HANDOFF)/himlung_rtp.lef \
             $(TOP_HANDOFF)/himlung_rtp_slow.lib \
             $(TOP_HANDOFF)/himlung_rtp_typ.lib \
             $(TOP_HANDOFF)/himlung_rtp_fast.lib

# Each views session loads one corner, while the top's fitted wire values
# (flow/himlung_rtp/wire_rc.tcl) name both the slow and the fast one, so
# the sessions take the platform's values.  A view is timed on the
# extraction, not on the estimate.
top_eco_orfs = $(call flow_orfs,himlung_rtp) FLOW_VARIANT=eco2 \
               LAYER_PARASITICS_FILE=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

$(TOP_VIEWS) &: $(TOP_HANDOFF)/6_final.odb
	$(call views_source,$(TOP_HANDOFF))
	$(top_eco_orfs) do-generate_abstract CORNERS=fast ABSTRACT_SOURCE=6_views
	$(top_eco_orfs) do-generate_abstract CORNERS=typ ABSTRACT_SOURCE=6_views TYP_LIB_FILES="$(TOP_TYP_LIBS)"
	$(top_eco_orfs) do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=6_views
	$(call views_clean,$(TOP_HANDOFF))
	sed -i '1s/^library (himlung_rtp)/library (himlung_rtp_fast)/' $(TOP_HANDOFF)/himlung_rtp_fast.lib
	sed -i '1s/^library (himlung_rtp)/library (himlung_rtp_typ)/' $(TOP_HANDOFF)/himlung_rtp_typ.lib
	sed -i '1s/^library (himlung_rtp)/library (himlung_rtp_slow)/' $(TOP_HANDOFF)/himlung_rtp_slow.lib

.PHONY: abstract-himlung_rtp
abstract-himlung_rtp: $(TOP_VIEWS)

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place check-floorplan
synth: synth-rtp_partition synth-himlung_rtp
floorplan: floorplan-rtp_partition floorplan-himlung_rtp
place: place-rtp_partition place-himlung_rtp

check-floorplan: place
	openroad -python -exit flow/check_floorplan.py rtp_partition $(PARTITION_RESULTS)/3_place.odb
	openroad -python -exit flow/check_floorplan.py himlung_rtp $(TOP_RESULTS)/3_place.odb
