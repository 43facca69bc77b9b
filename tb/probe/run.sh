#!/usr/bin/env bash
# ============================================================================
# run.sh : workload runs of generator seeds with the start probe
# ============================================================================

set -u

cd "$(dirname "$0")/../.."

usage="usage: tb/probe/run.sh [--build FOLDER] [--jobs N] SEED..."

# options
build=build/probe
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=${2:?$usage}; shift 2 ;;
    --jobs)  jobs=${2:?$usage}; shift 2 ;;
    -*)      echo "$usage"; exit 2 ;;
    *)       break ;;
  esac
done
[ $# -gt 0 ] || { echo "$usage"; exit 2; }
seeds=$*
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p $build

# bench of tb/run.sh with the probe bound into the top
packages=$(ls rtl/rtp_pkg.sv rtl/*_pkg.sv | awk '!seen[$0]++')
modules=$(ls rtl/*.sv | grep -v '_pkg\.sv$')

verilator --binary --timing -j $jobs \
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
  tb/himlung_tb.sv tb/probe/start_probe.sv > $build/build.log 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' $build/build.log
  echo "probe: build failed, see $build/build.log"
  exit 1
fi

# cases of each seed
for seed in $seeds; do
  python3 model/generate_cases.py --workload-seed $seed --cases $build/seed_$seed > $build/generate_$seed.log 2>&1 \
    || { cat $build/generate_$seed.log; echo "probe: seed $seed: case generation failed"; exit 1; }
done

# runs
running=0
for seed in $seeds; do
  timeout 300 $build/obj/himlung_tb +test=workload +case_dir=$build/seed_$seed +period_ns=7.27 \
    > $build/run_$seed.log 2>&1 &
  running=$((running + 1))
  if [ $running -ge $jobs ]; then wait -n; running=$((running - 1)); fi
done
wait

# summaries
# The random case of some seeds fails the bench's 0.90 floor. The verdict is
# printed beside each summary and does not stop the script.
status=0
for seed in $seeds; do
  python3 tb/probe/starts.py --seed $seed $build/run_$seed.log > $build/starts_$seed.txt || status=1
  cat $build/starts_$seed.txt
  echo "  bench: $(grep -m 1 -e '^BENCH' $build/run_$seed.log || echo 'no verdict')"
done
exit $status
