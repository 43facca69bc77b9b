# ============================================================================
# Makefile : Himlung-RTP build, tests, flow and sign-off
# ============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
SIGNOFF_J  ?= 4

.PHONY: all ci lock cases check-cases model-tests bench unit-tests xcheck latency \
        bench-signoff mutants early check-placed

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

# uncontended hit latency to every solver input
latency:
	bash tests/latency/run.sh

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

early: place-rtp_partition synth-himlung_rtp
	signoff run signoff/rtp_partition.toml --early $(PARTITION_RESULTS)/3_place.odb -j $(SIGNOFF_J) --out build/signoff/ci_rtp_partition_early
	signoff run signoff/himlung_rtp.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_J) --out build/signoff/ci_himlung_rtp_early

# placed partition against the floorplan and scan rules
check-placed: place-rtp_partition
	openroad -python -exit flow/check_floorplan.py rtp_partition $(PARTITION_RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# CI has the machine to itself
ci: NUM_CORES = 8
ci: SIGNOFF_J = 8
ci: lock check-cases model-tests xcheck latency bench-signoff mutants early check-placed
	@echo "ci: every step passed"
