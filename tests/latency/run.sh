#!/usr/bin/env bash
# ============================================================================
# run.sh : hit latency from the west port to each solver
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/latency
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${LATENCY_RTL:-rtl}
mkdir -p $build

files=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl/', 1) for f in json.load(open('design.json'))['files']))")
built_m=$(sed -n 's/.*SOLVER_MULTIPLIERS *= *\([0-9]*\);.*/\1/p' $rtl/rtp_pkg.sv)
[ -n "$built_m" ] || { echo "latency: SOLVER_MULTIPLIERS not found in $rtl/rtp_pkg.sv"; exit 1; }

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# The simulation is short, so the C++ is compiled without optimization.
build_bench() {
  local dir=$1 package=$2
  mkdir -p $dir
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    --top-module latency_tb -Mdir $dir/obj -o latency_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    ${files/$rtl\/rtp_pkg.sv/$package} \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    tb/models/sg13g2_slgcp_1.v \
    tests/latency/latency_tb.sv > $dir/build.log 2>&1 || { grep -m 10 '%Error' $dir/build.log; echo "latency: build failed in $dir"; exit 1; }
}

build_bench $build $rtl/rtp_pkg.sv

# With LATENCY_SWEEP=1 the other values of M (4 to 8) are reported too. The
# package is copied with another M, as in the unit checks, because no
# instance can override it. Each size adds a build of about half a minute.
: > $build/sizes.log
if [ "${LATENCY_SWEEP:-0}" = 1 ]; then
  for m in 4 5 6 7 8; do
    [ $m = "$built_m" ] && continue
    mkdir -p $build/m$m
    sed "s/SOLVER_MULTIPLIERS *= *[0-9]*;/SOLVER_MULTIPLIERS = $m;/" $rtl/rtp_pkg.sv > $build/m$m/rtp_pkg.new
    if cmp -s $build/m$m/rtp_pkg.new $build/m$m/rtp_pkg.sv; then
      rm $build/m$m/rtp_pkg.new
    else
      mv $build/m$m/rtp_pkg.new $build/m$m/rtp_pkg.sv
    fi
    build_bench $build/m$m $build/m$m/rtp_pkg.sv
    $build/m$m/obj/latency_tb +summary > $build/m$m/run.log || true
    grep '^LATENCY M ' $build/m$m/run.log >> $build/sizes.log || echo "LATENCY M $m no result" >> $build/sizes.log
  done
else
  echo "LATENCY other M not run (LATENCY_SWEEP=1 runs them)" > $build/sizes.log
fi

# ----------------------------------------------------------------------------
# Verdict at the built M
# ----------------------------------------------------------------------------
# Verilator's closing report is dropped, so the verdict is the last line.
$build/obj/latency_tb +sizes_log=$build/sizes.log | grep -v '^- ' | tee $build/run.log
grep -q '^LATENCY PASS' $build/run.log
