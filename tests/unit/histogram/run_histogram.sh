#!/bin/bash
# Builds and runs the histogram bench under build/unit_histogram.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD=$ROOT/build/unit_solver/histogram
mkdir -p "$BUILD"
verilator --binary --timing -j 4 --top-module histogram_bench -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --Mdir "$BUILD/obj" -o histogram_bench \
  "$ROOT/rtl/clock_gate.sv" "$ROOT/rtl/sram_2p_256x16.sv" "$ROOT/rtl/mbist_march.sv" \
  "$ROOT/rtl/histogram.sv" "$ROOT/tb/models/sg13g2_slgcp_1.v" \
  "$KIT/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$KIT/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$ROOT/tests/unit/histogram/histogram_bench.sv" > "$BUILD/build.log" 2>&1
"$BUILD/obj/histogram_bench" | grep -E "PASS|FAIL|address"
