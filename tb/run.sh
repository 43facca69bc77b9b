#!/usr/bin/env bash
# ============================================================================
# run.sh : build the top-level testbench and run every test
# ============================================================================

set -u

cd "$(dirname "$0")/.."

usage="usage: tb/run.sh [--build FOLDER] [--cases FOLDER] [--plusarg +NAME=VALUE]... [TEST]..."

# options
build=build/tb
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --build)   build=${2:?$usage}; shift 2 ;;
    --cases)   plusargs+=("+case_dir=${2:?$usage}"); shift 2 ;;
    --plusarg) plusargs+=("${2:?$usage}"); shift 2 ;;
    -*)        echo "$usage"; exit 2 ;;
    *)         break ;;
  esac
done

period_ns=7.27
tests=${*:-workload status_poll bist stale_boxes seed_race short_events merger_order
         core_reset ring_reset both_resets config_change hits_first saturation
         config_ahead config_boundary seed_bank status_after_update bist_timing stall_count}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p $build/logs

# packages ahead of the modules that import them
packages=$(ls rtl/rtp_pkg.sv rtl/*_pkg.sv | awk '!seen[$0]++')
modules=$(ls rtl/*.sv | grep -v '_pkg\.sv$')

verilator --binary --timing -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module himlung_tb -Mdir $build/obj -o himlung_tb \
  $packages $modules \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/models/sg13g2_slgcp_1.v \
  tb/himlung_tb.sv > $build/build.log 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' $build/build.log
  echo "build failed, see $build/build.log"
  exit 1
fi

passed=0
failed=0
for test in $tests; do
  log=$build/logs/$test.log
  start=$(date +%s%N)
  timeout 120 $build/obj/himlung_tb +test=$test "${plusargs[@]}" +period_ns=$period_ns > $log 2>&1
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  seconds=$((tenths / 10)).$((tenths % 10))
  last=$(grep -v '^- ' $log | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $log; then
    passed=$((passed + 1))
    printf "%-20s PASS %6s s\n" $test $seconds
  else
    failed=$((failed + 1))
    printf "%-20s FAIL %6s s  %s\n" $test $seconds "$(grep -m 1 ERROR $log)"
  fi
  grep '^FIGURE' $log | sed 's/^/                     /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
