# ============================================================================
# flow.mk : synthesis, floorplan and placement of both levels
# ============================================================================

# Each stage's database is a file target, so make reruns a level from the
# first stage whose inputs changed.  ORFS runs in build/LEVEL as its work
# home, with its own results, logs and reports there.

FLOW_VARIANT ?= base
NUM_CORES    ?= 4
FLOW_RTL     := $(sort $(wildcard rtl/*.sv))
FLOW_HOOKS   := $(wildcard flow/scripts/*.tcl)

flow_results = build/$(1)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)
flow_orfs    = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
               WORK_HOME=$(abspath build/$(1)) \
               FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
               PARTITION_RESULTS=$(abspath $(PARTITION_RESULTS))

PARTITION_RESULTS := $(call flow_results,rtp_partition)
TOP_RESULTS       := $(call flow_results,himlung_rtp)

# partition views for the top, from the placed partition
PARTITION_VIEWS := $(PARTITION_RESULTS)/rtp_partition.lef \
                   $(PARTITION_RESULTS)/rtp_partition_slow.lib \
                   $(PARTITION_RESULTS)/rtp_partition_typ.lib \
                   $(PARTITION_RESULTS)/rtp_partition_fast.lib

# ----------------------------------------------------------------------------
# Stages of one level: $(1) level, $(2) views of hardened blocks
# ----------------------------------------------------------------------------
define flow_level

$(call flow_results,$(1))/1_2_yosys.v: $(FLOW_RTL) constraints/$(1).sdc flow/$(1)/config.mk
	$(call flow_orfs,$(1)) clean_synth
	$(call flow_orfs,$(1)) $(abspath $(call flow_results,$(1))/1_2_yosys.v)

$(call flow_results,$(1))/1_synth.odb: $(call flow_results,$(1))/1_2_yosys.v $(2)
	$(call flow_orfs,$(1)) do-1_synth

$(call flow_results,$(1))/2_floorplan.odb: $(call flow_results,$(1))/1_synth.odb \
    $(wildcard flow/$(1)/*.tcl) $(FLOW_HOOKS)
	$(call flow_orfs,$(1)) do-floorplan

$(call flow_results,$(1))/3_place.odb: $(call flow_results,$(1))/2_floorplan.odb
	$(call flow_orfs,$(1)) do-place

# placed slack by path class, into the level's reports
report-$(1): $(call flow_results,$(1))/3_place.odb
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(abspath flow/scripts/report_placed.tcl)

.PHONY: netlist-$(1) synth-$(1) floorplan-$(1) place-$(1) report-$(1) clean-$(1)
netlist-$(1): $(call flow_results,$(1))/1_2_yosys.v
synth-$(1): $(call flow_results,$(1))/1_synth.odb
floorplan-$(1): $(call flow_results,$(1))/2_floorplan.odb
place-$(1): $(call flow_results,$(1))/3_place.odb

clean-$(1):
	rm -rf build/$(1)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT) \
	       build/$(1)/logs/ihp-sg13g2/$(1)/$(FLOW_VARIANT) \
	       build/$(1)/reports/ihp-sg13g2/$(1)/$(FLOW_VARIANT) \
	       build/$(1)/objects/ihp-sg13g2/$(1)/$(FLOW_VARIANT)

endef

$(eval $(call flow_level,rtp_partition,))
$(eval $(call flow_level,himlung_rtp,$(PARTITION_VIEWS)))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# One session for each corner: with both loaded, the fast view would get
# the slow clock-to-output and hide hold misses at the top.  Each view then
# gets a library name of its own, because the timer keeps only the first of
# two libraries that share a name.
$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_RESULTS)/3_place.odb
	$(call flow_orfs,rtp_partition) do-cts

.PHONY: cts-rtp_partition
cts-rtp_partition: $(PARTITION_RESULTS)/4_cts.odb

# The views come from the partition's clock tree: before it, the clock pin
# carries the whole unbuffered clock net, and the top then sees 3.6 ns of
# clock delay at every partition pin.
$(PARTITION_VIEWS) &: $(PARTITION_RESULTS)/4_cts.odb
	$(call flow_orfs,rtp_partition) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=fast
	$(call flow_orfs,rtp_partition) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=typ
	$(call flow_orfs,rtp_partition) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=slow
	sed -i '1s/^library (rtp_partition)/library (rtp_partition_fast)/' $(PARTITION_RESULTS)/rtp_partition_fast.lib
	sed -i '1s/^library (rtp_partition)/library (rtp_partition_typ)/' $(PARTITION_RESULTS)/rtp_partition_typ.lib
	sed -i '1s/^library (rtp_partition)/library (rtp_partition_slow)/' $(PARTITION_RESULTS)/rtp_partition_slow.lib

.PHONY: abstract-rtp_partition
abstract-rtp_partition: $(PARTITION_VIEWS)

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
