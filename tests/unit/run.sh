#!/usr/bin/env bash
# ============================================================================
# run.sh : unit checks of the solver, histogram and partition
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

python3 tests/unit/solver/check_solver.py --multipliers 4 --pairs 2000
python3 tests/unit/solver/check_solver.py --multipliers 7 --pairs 1000
bash tests/unit/histogram/run_histogram.sh
python3 tests/unit/partition/check_partition.py --multipliers 4 --events 3
