#!/usr/bin/env bash
# ============================================================================
# run.sh : scan flush through the layout netlists of both levels
# ============================================================================

# Arguments: [--break skip|cross] [top.v|top.odb [partition.v|partition.odb]].
# A database is first written out as a netlist.  The break moves one SCD pin
# in the middle of the partition's chain 1 of the checked copy, either past
# the flop behind it or onto chain 0, and the run must then fail.

set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1

fault=""
if [ "${1:-}" = "--break" ]; then
  fault=${2:?--break needs skip or cross}
  shift 2
fi
top=${1:-build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/base/6_final.v}
partition=${2:-build/rtp_partition/results/ihp-sg13g2/rtp_partition/base/6_final.v}

build=build/scan${fault:+/break_$fault}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(ls $sram/RM_IHPSG13_*_bm_bist.v)"
tools=tests/scan
mkdir -p $build
start=$(date +%s)

fail() {
  echo "scan: $*" | tee -a $build/run.log >&2
  exit 1
}

# one logged step, whose status is the command's
step() {
  "$@" > $build/step.log 2>&1
  local status=$?
  tee -a $build/run.log < $build/step.log
  return $status
}
: > $build/run.log

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
netlist() {
  local source=$1 name=$2
  [ -f "$source" ] || fail "no netlist $source"
  case $source in
    *.odb)
      NETLIST_ODB=$source NETLIST_OUT=$build/$name.v \
        openroad -no_init -exit $tools/write_netlist.tcl > $build/$name.netlist.log 2>&1 \
        || fail "openroad could not write $name.v, see $build/$name.netlist.log"
      echo $build/$name.v ;;
    *)
      echo $source ;;
  esac
}
top=$(netlist "$top" top) || exit 1
partition=$(netlist "$partition" partition) || exit 1
echo "top       $top" | tee -a $build/run.log
echo "partition $partition" | tee -a $build/run.log

if [ -n "$fault" ]; then
  step python3 $tools/scan_chains.py break --top rtp_partition --mode $fault --models $models --out $build/partition_fault.v \
    $partition || fail "fault insertion failed"
  partition=$build/partition_fault.v
fi

# ----------------------------------------------------------------------------
# Structural trace
# ----------------------------------------------------------------------------
step python3 $tools/scan_chains.py trace --top rtp_partition --models $models \
  --out $build/partition_trace.json $partition || fail "partition trace did not run"
step python3 $tools/scan_chains.py trace --top himlung_rtp --models $models \
  --out $build/top_trace.json $top $partition || fail "top trace did not run"

# sequence of twice the longest chain, traced or average, and some margin
cycles=$(python3 -c "
import json, sys
longest = 0
for path in sys.argv[1:]:
    trace = json.load(open(path))
    lengths = [chain['length'] or 0 for chain in trace['chains']]
    longest = max(longest, *lengths, trace['scan_flops'] // len(lengths))
print(2 * longest + 200)" $build/partition_trace.json $build/top_trace.json) || fail "no sequence length"

# ----------------------------------------------------------------------------
# Simulation (Verilator, cell functions from the kit's liberty)
# ----------------------------------------------------------------------------
# The liberty reader leaves out the integrated clock gate, whose
# behavioural model comes from tb/models.
step python3 $tools/scan_chains.py prepare $top $build/top_sim.v || fail "no simulation copy"
step python3 $tools/scan_chains.py prepare $partition $build/partition_sim.v || fail "no simulation copy"

yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $build/cells.v" \
  > $build/cells.log 2>&1 || fail "yosys could not write the cell models"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module scan_tb -Mdir $build/obj -o scan_tb \
  $build/cells.v tb/models/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $build/partition_sim.v $build/top_sim.v $tools/scan_tb.sv > $build/build.log 2>&1 \
  || { grep -m 10 '%Error' $build/build.log; fail "build failed, see $build/build.log"; }
echo "build $(( $(date +%s) - start )) s" | tee -a $build/run.log

rm -f $build/shift.log
$build/obj/scan_tb +cycles=$cycles +log=$build/shift.log > $build/sim.log 2>&1 \
  || { tail -5 $build/sim.log; fail "simulation failed, see $build/sim.log"; }
[ "$(wc -l < $build/shift.log)" -eq $cycles ] || fail "simulation stopped early"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
step python3 $tools/scan_chains.py check --log $build/shift.log \
  $build/partition_trace.json $build/top_trace.json
verdict=$?
echo "total $(( $(date +%s) - start )) s" | tee -a $build/run.log
if [ $verdict -eq 0 ]; then
  echo "SCAN PASS" | tee -a $build/run.log
else
  echo "SCAN FAIL" | tee -a $build/run.log
fi
exit $verdict
