# ============================================================================
# Makefile : Himlung-RTP build, tests, flow and sign-off
# ============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
SIGNOFF_J  ?= 4

.PHONY: all ci lock cases check-cases model-tests bench unit-tests xcheck latency latency-listed \
        bench-signoff mutants early check-placed handoff scan-flush gate-xcheck macro-power \
        flat-timing clock-tree current-density utilization signoff-runs signoff

all: place

include flow/flow.mk

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) model/generate_cases.py

check-cases:
	$(PYTHON) model/generate_cases.py --check

model-tests:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# ----------------------------------------------------------------------------
# Testbench and unit checks
# ----------------------------------------------------------------------------
bench:
	bash tb/run.sh

unit-tests:
	bash tests/unit/run.sh

# uncontended hit latency to the start of every solver, at every phase of
# its frame
latency:
	bash tests/latency/run.sh

# the same run, which passes as a miss only with its figure in signoff/pending
latency-listed:
	bash tests/latency/listed.sh

# control outputs known after reset, four-state (Icarus)
xcheck:
	bash tests/xcheck/run.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
lock:
	signoff lock

bench-signoff:
	signoff run signoff/rtp_partition.toml --only lock,design,bench -j $(SIGNOFF_J) --out build/signoff/ci_rtp_partition_bench
	signoff run signoff/himlung_rtp.toml --only lock,design,bench -j $(SIGNOFF_J) --out build/signoff/ci_himlung_rtp_bench

mutants:
	signoff run signoff/himlung_rtp.toml --only mutants,coverage -j $(SIGNOFF_J) --out build/signoff/ci_himlung_rtp_mutants

early: place-rtp_partition netlist-himlung_rtp
	signoff run signoff/rtp_partition.toml --early $(PARTITION_RESULTS)/3_place.odb -j $(SIGNOFF_J) --out build/signoff/ci_rtp_partition_early
	signoff run signoff/himlung_rtp.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_J) --out build/signoff/ci_himlung_rtp_early

# placed partition against the floorplan and scan rules
check-placed: place-rtp_partition
	openroad -python -exit flow/check_floorplan.py rtp_partition $(PARTITION_RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty (one file a corner), netlist, SPEF and SDC of each level,
# with their checksums
HANDOFF := build/handoff

handoff: eco-rtp_partition abstract-rtp_partition eco2-himlung_rtp abstract-himlung_rtp
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/rtp_partition $(HANDOFF)/himlung_rtp
	cp $(PARTITION_HANDOFF)/6_final.gds $(HANDOFF)/rtp_partition/rtp_partition.gds
	cp $(PARTITION_HANDOFF)/6_final.v $(HANDOFF)/rtp_partition/rtp_partition.v
	cp $(PARTITION_HANDOFF)/6_final.spef $(HANDOFF)/rtp_partition/rtp_partition.spef
	cp $(PARTITION_HANDOFF)/6_final.sdc $(HANDOFF)/rtp_partition/rtp_partition.sdc
	cp $(PARTITION_VIEWS) $(HANDOFF)/rtp_partition/
	cp $(TOP_HANDOFF)/6_final.gds $(HANDOFF)/himlung_rtp/himlung_rtp.gds
	cp $(TOP_HANDOFF)/6_final.v $(HANDOFF)/himlung_rtp/himlung_rtp.v
	cp $(TOP_HANDOFF)/6_final.spef $(HANDOFF)/himlung_rtp/himlung_rtp.spef
	cp $(TOP_HANDOFF)/6_final.sdc $(HANDOFF)/himlung_rtp/himlung_rtp.sdc
	cp $(TOP_VIEWS) $(HANDOFF)/himlung_rtp/
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS

# The top's flow and sign-off must have read the partition views that are
# handed off.  This reads the hand-off folder as it stands and builds nothing.
.PHONY: handoff-check
handoff-check:
	bash tests/handoff/check_views.sh $(HANDOFF)

# ----------------------------------------------------------------------------
# Own checks on the final layouts
# ----------------------------------------------------------------------------
# scan shift through every chain of both final netlists
scan-flush: handoff
	bash tests/scan/run.sh $(TOP_HANDOFF)/6_final.v $(PARTITION_HANDOFF)/6_final.v

# control outputs known after reset on the final netlists (Icarus)
gate-xcheck: handoff
	bash tests/gate_xcheck/run.sh $(TOP_HANDOFF)/6_final.v $(PARTITION_HANDOFF)/6_final.v

# setup and hold of the flat design, partitions inside the top.  The
# checks write their netlists from the databases, antenna diodes
# included: the flow's netlist leaves them out, while its SPEF loads
# their pins.
flat-timing: handoff
	bash tests/sta/flat_timing.sh --top $(TOP_HANDOFF)/6_final.odb --top-spef $(TOP_HANDOFF)/6_final.spef \
	  --partition $(PARTITION_HANDOFF)/6_final.odb --partition-spef $(PARTITION_HANDOFF)/6_final.spef

# insertion delay and skew over every register of the flat design
clock-tree: handoff
	bash tests/sta/clock_tree.sh --top $(TOP_HANDOFF)/6_final.odb --top-spef $(TOP_HANDOFF)/6_final.spef \
	  --partition $(PARTITION_HANDOFF)/6_final.odb --partition-spef $(PARTITION_HANDOFF)/6_final.spef \
	  --routed-odb $(TOP_HANDOFF)/6_final.odb

# supply current density against the LEF's DC limits, from the reports of
# the last whole runs, which make signoff has just written.  Depending on
# signoff-runs here made the own checks of make signoff run both whole
# runs again.
current-density:
	$(PYTHON) tests/power/current_density.py build/signoff/rtp_partition
	$(PYTHON) tests/power/current_density.py build/signoff/himlung_rtp

# the partition power that the top's sign-off counts against the
# partition's own whole run of this checkout (1%)
.PHONY: macro-power
macro-power:
	$(PYTHON) tests/power/macro_power.py

# utilization of the partition and of the top's own area
utilization: handoff
	openroad -python -exit flow/check_floorplan.py rtp_partition $(PARTITION_HANDOFF)/6_final.odb final
	openroad -python -exit flow/check_floorplan.py himlung_rtp $(TOP_HANDOFF)/6_final.odb final

# IR drop and current density of both levels at the workload's gate-level activity
.PHONY: ir-em
ir-em: handoff
	bash tests/power/workload_ir.sh \
	  --top-odb $(TOP_HANDOFF)/6_final.odb --top-v $(TOP_HANDOFF)/6_final.v --top-spef $(TOP_HANDOFF)/6_final.spef \
	  --partition-odb $(PARTITION_HANDOFF)/6_final.odb --partition-v $(PARTITION_HANDOFF)/6_final.v \
	  --partition-spef $(PARTITION_HANDOFF)/6_final.spef

# antenna ratios of both GDS with diode credit only for a diode on the net
# itself (the kit's deck also credits one joined through a higher metal);
# about 45 minutes, one of the own checks of make signoff
.PHONY: strict-antenna
strict-antenna: handoff
	bash tests/antenna/strict_antenna.sh $(PARTITION_HANDOFF)/6_final.gds:rtp_partition \
	  $(TOP_HANDOFF)/6_final.gds:himlung_rtp

# March BIST of all fourteen SRAMs through the ring, clean and with planted
# faults, on the final netlists (Icarus)
.PHONY: bist-gate
bist-gate: handoff
	bash tests/bist_gate/run.sh $(TOP_HANDOFF)/6_final.v $(PARTITION_HANDOFF)/6_final.v

OWN_CHECKS := handoff-check macro-power scan-flush gate-xcheck bist-gate flat-timing clock-tree current-density utilization latency ir-em strict-antenna

# placement wire estimate of a routed top against sign-off's extraction of
# it, by net kind and at the worst setup endpoints (the platform's wire
# values and the top's fit)
CORRELATION_VARIANT ?= eco
CORRELATION_SPEF    ?= build/signoff/himlung_rtp/parasitics
CORRELATION_DIR     := build/wire_rc/$(CORRELATION_VARIANT)
.PHONY: wire-rc
wire-rc:
	$(call flow_orfs,himlung_rtp) FLOW_VARIANT=$(CORRELATION_VARIANT) run \
	  RUN_SCRIPT=$(abspath flow/himlung_rtp/wire_rc/correlate.tcl) RUN_LOG_NAME_STEM=correlate \
	  CORRELATION_DIR=$(abspath $(CORRELATION_DIR)) CORRELATION_SPEF_DIR=$(abspath $(CORRELATION_SPEF))
	$(PYTHON) flow/himlung_rtp/wire_rc/correlate.py $(CORRELATION_DIR)/estimate_slow.spef \
	  $(CORRELATION_SPEF)/slow_1p08V_125C.spef $(CORRELATION_DIR)/nets.csv \
	  --signal-rc 2.07259E-03 1.73072E-04 --clock-rc 2.48603E-03 1.44812E-04 \
	  --endpoints $(CORRELATION_DIR)/endpoints_fitted.txt $(CORRELATION_DIR)/endpoints_extracted.txt

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# Whole runs of the command at each level, then every own check.  A level
# passes only with SIGNOFF PASS; SIGNOFF OPEN lists its misses in
# signoff/pending.
#
# The partition's run needs only the partition, so that with make -j2 it
# runs beside the top's layout stages.  The top's LVS and levels checks
# read the partition's finished run.
.PHONY: signoff-rtp_partition signoff-himlung_rtp
signoff-rtp_partition: eco-rtp_partition
	signoff run signoff/rtp_partition.toml -j $(SIGNOFF_J) --out build/signoff/rtp_partition

signoff-himlung_rtp: handoff signoff-rtp_partition
	signoff run signoff/himlung_rtp.toml -j $(SIGNOFF_J) --out build/signoff/himlung_rtp

signoff-runs: signoff-rtp_partition signoff-himlung_rtp

signoff: signoff-runs
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: own checks failed:$$failed"; exit 1; fi; \
	echo "signoff: every own check passed"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# CI has the machine to itself
ci: NUM_CORES = 8
ci: SIGNOFF_J = 8
ci: lock check-cases model-tests xcheck latency-listed bench-signoff mutants early check-placed
	@echo "ci: every step passed"
