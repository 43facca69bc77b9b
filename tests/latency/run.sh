#!/usr/bin/env bash
# ============================================================================
# run.sh : hit latency from the west port to each solver input
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/latency
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${LATENCY_RTL:-rtl}
mkdir -p $build

files=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl/', 1) for f in json.load(open('design.json'))['files']))")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module latency_tb -Mdir $build/obj -o latency_tb \
  $files \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/models/sg13g2_slgcp_1.v \
  tests/latency/latency_tb.sv > $build/build.log 2>&1 || { grep -m 10 '%Error' $build/build.log; echo "latency: build failed"; exit 1; }
$build/obj/latency_tb | tee $build/run.log
grep -q '^LATENCY PASS' $build/run.log
