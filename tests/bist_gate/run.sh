#!/usr/bin/env bash
# ============================================================================
# run.sh : March BIST of every SRAM on the final netlists
# ============================================================================

# Arguments: [--swap-expect] [--timeout cycles] [top.v|top.odb [partition.v|partition.odb]].
# The swap exchanges the expected fail maps of the two planted runs, and the
# target must then fail.

set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1

swap=0
timeout=8000
while [ $# -gt 0 ]; do
  case $1 in
    --swap-expect) swap=1; shift ;;
    --timeout)     timeout=${2:?--timeout needs a cycle count}; shift 2 ;;
    --*)           echo "bist_gate: unknown option $1" >&2; exit 1 ;;
    *)             break ;;
  esac
done
top=${1:-build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/base/6_final.v}
partition=${2:-build/rtp_partition/results/ihp-sg13g2/rtp_partition/eco/6_final.v}

build=build/bist_gate
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p $build
start=$(date +%s)

fail() {
  echo "bist_gate: $*" | tee -a $build/run.log >&2
  exit 1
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
        openroad -no_init -exit tests/scan/write_netlist.tcl > $build/$name.netlist.log 2>&1 \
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

for level in top partition; do
  python3 tests/scan/scan_chains.py prepare ${!level} $build/${level}_sim.v > $build/prepare.log 2>&1 \
    || { cat $build/prepare.log; fail "no simulation copy of $level"; }
  tee -a $build/run.log < $build/prepare.log
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Every register output gets 10 ps, as in the four-state check, so a flop
# behind a later clock branch never samples the new value of an earlier one.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.01) (\2, /' \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $build/cells.v
[ "$(grep -c 'buf #(0.01) (Q' $build/cells.v)" -gt 0 ] || fail "no register outputs found in the cell models"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Zero delay, without SDF.  An SDF of the flat design from OpenSTA's
# write_sdf (netlists and SPEFs of both levels) takes under a minute, but
# Icarus 13 cannot use it.  Its SDF reader splits instance names at every
# divider, escaped or not, so each flattened name (u_hit_queue.u_mask_sram)
# has to be renamed in netlist and SDF alike.  It then drops the whole file
# at the first COND (B1 == 1'b0) and, with those removed, at the first
# IOPATH to one bit of a bus (the SRAM's A_DOUT[0]).  The INTERCONNECT
# lines took six minutes for the first 52,000 of 617,000.  With the specify blocks compiled in and
# nothing annotated, the pass run had not reached its first status poll
# after the request in 15 minutes.
iverilog -g2012 -gno-specify -DFUNCTIONAL -s bist_gate_tb -o $build/bist_gate.vvp \
  $build/cells.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $build/partition_sim.v $build/top_sim.v \
  tests/bist_gate/bist_gate_tb.sv > $build/build.log 2>&1 \
  || { grep -v 'sorry: ifnone' $build/build.log | tail -20; fail "build failed, see $build/build.log"; }
echo "build $(( $(date +%s) - start )) s" | tee -a $build/run.log

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Fail map bits from status bit 13 down to 8: partitions 3 to 0, then queue
# SRAMs 1 and 0.
queue_fault=u_hit_queue.u_coordinate_sram.u_macro
partition_fault=u_partition_2/u_track_store.u_memory.u_macro
queue_map=000001
partition_map=010000
if [ $swap = 1 ]; then
  queue_map=010000
  partition_map=000001
fi

declare -A plusargs=(
  [pass]="+expect_map=000000"
  [queue_0]="+fault=$queue_fault +expect_map=$queue_map"
  [partition_2]="+fault=$partition_fault +expect_map=$partition_map"
)
runs="pass queue_0 partition_2"

for run in $runs; do
  (
    run_start=$(date +%s)
    vvp -n $build/bist_gate.vvp ${plusargs[$run]} +timeout=$timeout > $build/$run.log 2>&1
    echo "BIST run time $(( $(date +%s) - run_start )) s" >> $build/$run.log
  ) &
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
failed=""
for run in $runs; do
  echo "--- $run: ${plusargs[$run]}" | tee -a $build/run.log
  grep '^BIST' $build/$run.log | tee -a $build/run.log
  grep -q '^BIST PASS' $build/$run.log || failed="$failed $run"
done
echo "total $(( $(date +%s) - start )) s" | tee -a $build/run.log
if [ -n "$failed" ]; then
  echo "BIST GATE FAIL:$failed" | tee -a $build/run.log
  exit 1
fi
echo "BIST GATE PASS" | tee -a $build/run.log
