#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state check of the control outputs after reset (Icarus)
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/xcheck
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${XCHECK_RTL:-rtl}
mkdir -p $build

files=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl/', 1) for f in json.load(open('design.json'))['files']))")
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $build/xcheck.vvp \
  $files \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/models/sg13g2_slgcp_1.v \
  tests/xcheck/xcheck_tb.sv > $build/build.log 2>&1 || { tail -20 $build/build.log; echo "xcheck: build failed"; exit 1; }
vvp -n $build/xcheck.vvp | tee $build/run.log
grep -q '^XCHECK PASS$' $build/run.log
