#!/usr/bin/env bash
# ============================================================================
# workload_ir.sh : IR drop and current density at the workload
# ============================================================================

# Options: --top-odb, --top-v, --top-spef, --partition-odb, --partition-v,
# --partition-spef (final layouts), --window CYCLES, --activity FOLDER (the
# activity tables of an earlier run), --scale FACTOR (every power times
# FACTOR, at least 1), --out FOLDER.

set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1

top_results=build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/base
partition_results=build/rtp_partition/results/ihp-sg13g2/rtp_partition/eco
top_odb=$top_results/6_final.odb
top_v=$top_results/6_final.v
top_spef=$top_results/6_final.spef
partition_odb=$partition_results/6_final.odb
partition_v=$partition_results/6_final.v
partition_spef=$partition_results/6_final.spef
window=4000
activity=""
scale=1
out=build/ir_workload
threads=4

fail() {
  echo "workload_ir: $*" >&2
  [ -d "$out" ] && echo "workload_ir: $*" >> $out/run.log
  echo "IR-EM FAIL"
  exit 1
}

while (( $# )); do
  (( $# >= 2 )) || fail "option $1 needs a value"
  case "$1" in
    --top-odb)        top_odb=$2 ;;
    --top-v)          top_v=$2 ;;
    --top-spef)       top_spef=$2 ;;
    --partition-odb)  partition_odb=$2 ;;
    --partition-v)    partition_v=$2 ;;
    --partition-spef) partition_spef=$2 ;;
    --window)         window=$2 ;;
    --activity)       activity=$2 ;;
    --scale)          scale=$2 ;;
    --out)            out=$2 ;;
    *)                fail "unknown option $1" ;;
  esac
  shift 2
done

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
[[ "$window" =~ ^[0-9]+$ ]] && (( window >= 1000 )) || fail "--window takes at least 1000 cycles"
# A scale below 1 would relax every limit, so it is refused.
python3 -c "import sys; sys.exit(0 if float(sys.argv[1]) >= 1 else 1)" "$scale" 2> /dev/null \
  || fail "--scale must be a number of at least 1"
[[ -n "${PDK_ROOT:-}" && -n "${FLOW_HOME:-}" ]] || fail "PDK_ROOT and FLOW_HOME must be set"
for tool in verilator yosys openroad python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram
tech_lef=$kit/sg13g2_stdcell/lef/sg13g2_tech.lef
stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs=""
for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  sram_libs="$sram_libs $sram/lib/${macro}_typ_1p20V_25C.lib"
done
partition_lib=$(dirname $partition_odb)/rtp_partition_typ.lib

inputs="$top_odb $top_v $top_spef $partition_odb $partition_v $partition_spef $tech_lef
        $stdcell_lib $sram_libs $partition_lib signoff/himlung_rtp.toml"
for input in $inputs; do
  [ -s "$input" ] || fail "input $input is missing or empty"
done
[ -z "$activity" ] || [ -d "$activity" ] || fail "no activity folder $activity"

mkdir -p $out
: > $out/run.log
start=$(date +%s)

log() {
  echo "$*" | tee -a $out/run.log
}

elapsed() {
  echo "$(( $(date +%s) - $1 )) s"
}

log "top        $top_odb"
log "partition  $partition_odb"
log "scale      $scale"

# ----------------------------------------------------------------------------
# Activity: the workload on the final netlists (Verilator, zero delay)
# ----------------------------------------------------------------------------
if [ -z "$activity" ]; then
  sim=$out/sim
  mkdir -p $sim
  stage=$(date +%s)

  for level in top partition; do
    source=${level}_v
    python3 tests/scan/scan_chains.py prepare ${!source} $sim/${level}_sim.v > $sim/prepare.log 2>&1 \
      || { cat $sim/prepare.log; fail "no simulation copy of the $level netlist"; }
    tee -a $out/run.log < $sim/prepare.log
  done

  # cell functions from the kit's liberty, the clock gate from tb/models
  yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $sim/cells.v" \
    > $sim/cells.log 2>&1 || fail "yosys could not write the cell models, see $sim/cells.log"

  # Cell instances and nets of the netlists mostly begin with an
  # underscore, which Verilator leaves out of traces unless told.  The
  # trace code runs to some 100 MB of C++, so it is built at low
  # optimization to keep the build within minutes.
  verilator --binary --timing -j $threads --trace-saif --trace-underscore \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    --top-module himlung_tb -Mdir $sim/obj -o workload_tb tests/power/workload_trace.vlt \
    rtl/rtp_pkg.sv $sim/cells.v tb/models/sg13g2_slgcp_1.v \
    $sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    $sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $sim/partition_sim.v $sim/top_sim.v tb/himlung_tb.sv tests/power/workload_window.sv \
    > $sim/build.log 2>&1 \
    || { grep -m 10 '%Error' $sim/build.log; fail "build failed, see $sim/build.log"; }
  log "build      $(elapsed $stage)"

  stage=$(date +%s)
  rm -f $sim/activity.saif
  $sim/obj/workload_tb +test=workload +period_ns=7.27 +window=$window +saif=$sim/activity.saif \
    > $sim/sim.log 2>&1
  grep '^ACTIVITY' $sim/sim.log | tee -a $out/run.log
  grep -q '^ACTIVITY PASS' $sim/sim.log || fail "no activity window, see $sim/sim.log"
  [ -s $sim/activity.saif ] || fail "the simulation wrote no activity file"
  log "simulate   $(elapsed $stage)"

  opened=$(sed -n 's/^ACTIVITY open \([0-9.]*\) ns.*/\1/p' $sim/sim.log)
  activity=$sim/activity
  rm -rf $activity
  python3 tests/power/workload_ir.py activity --open-ns "$opened" --top himlung_tb/dut \
    $sim/activity.saif $activity | tee -a $out/run.log
  (( ${PIPESTATUS[0]} == 0 )) || fail "no activity tables from $sim/activity.saif"
fi
log "activity   $activity"

# ----------------------------------------------------------------------------
# Power and supply grid (OpenROAD)
# ----------------------------------------------------------------------------
python3 tests/power/workload_ir.py sources signoff/himlung_rtp.toml $out/top_sources.tcl \
  | tee -a $out/run.log
(( ${PIPESTATUS[0]} == 0 )) || fail "no feed points in signoff/himlung_rtp.toml"
python3 tests/power/workload_ir.py resistances $tech_lef $out/resistances.tcl | tee -a $out/run.log
(( ${PIPESTATUS[0]} == 0 )) || fail "no layer resistances in $tech_lef"

# power of every instance, then each supply net in a session of its own
level() {
  local level=$1 odb=$2 spef=$3 libs=$4 scope=$5 partition_power=$6
  local folder=$out/$level stage=$(date +%s)
  rm -rf $folder
  mkdir -p $folder
  LEVEL=$level ODB=$odb SPEF=$spef LIBS="$libs" ACTIVITY=$activity SCOPE=$scope FOLDER=$folder \
    PARTITION_POWER=$partition_power \
    openroad -no_init -threads $threads -exit tests/power/workload_power.tcl > $folder/power.log 2>&1
  local status=$?
  grep -E '^(POWER|ANNOTATED)' $folder/power.log | tee -a $out/run.log
  (( status == 0 )) && grep -q '^WORKLOAD_POWER DONE' $folder/power.log \
    || { grep -E 'Error|ERROR' $folder/power.log | head -5; fail "power of the $level stopped, see $folder/power.log"; }

  local net pids=""
  for net in VDD VSS; do
    LEVEL=$level ODB=$odb NET=$net SCALE=$scale FOLDER=$folder SOURCES=$out/top_sources.tcl \
      RESISTANCES=$out/resistances.tcl \
      openroad -no_init -threads $(( threads / 2 )) -exit tests/power/workload_grid.tcl > $folder/$net.log 2>&1 &
    pids="$pids $!"
  done
  wait $pids
  for net in VDD VSS; do
    grep -q '^WORKLOAD_GRID DONE' $folder/$net.log \
      || { grep -E 'Error|ERROR' $folder/$net.log | head -5; fail "grid of $level $net stopped, see $folder/$net.log"; }
    grep -E '^(GRID|Worstcase IR drop)' $folder/$net.log | tee -a $out/run.log
  done
  log "$level $(elapsed $stage)"
}

level partition $partition_odb $partition_spef "$stdcell_lib $sram_libs" himlung_tb/dut/u_partition_0 ""
level top $top_odb $top_spef "$stdcell_lib $sram_libs $partition_lib" himlung_tb/dut $out/partition/summary.tcl

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------
python3 tests/power/workload_ir.py report --lef $tech_lef --scale $scale --out $out \
  --partition $out/partition $partition_odb --top $out/top $top_odb | tee -a $out/run.log
verdict=${PIPESTATUS[0]}
log "total      $(elapsed $start)"
if (( verdict == 0 )); then
  log "IR-EM PASS"
else
  log "IR-EM FAIL"
fi
exit $verdict
