#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state check of the netlist control outputs (Icarus)
# ============================================================================

# Arguments: [--no-core-reset] [top.v|top.odb [partition.v|partition.odb]].
# The option keeps core_rst_n high from the start, and the run must then
# fail.

set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1

plusargs=""
if [ "${1:-}" = "--no-core-reset" ]; then
  plusargs=+no_core_reset
  shift
fi
top=${1:-build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/base/6_final.v}
partition=${2:-build/rtp_partition/results/ihp-sg13g2/rtp_partition/base/6_final.v}

build=build/gate_xcheck${plusargs:+/no_core_reset}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p $build
start=$(date +%s)

fail() {
  echo "gate_xcheck: $*" | tee -a $build/run.log >&2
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
# Every register output gets 10 ps, the least step of the kit's timescale.
# With zero delays a flop behind a deeper clock tree branch samples the new
# value of a flop on an earlier branch in the same time step.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.01) (\2, /' \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $build/cells.v
[ "$(grep -c 'buf #(0.01) (Q' $build/cells.v)" -gt 0 ] || fail "no register outputs found in the cell models"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The kit's path delays are all zero, and Icarus cannot read their ifnone
# edge paths, so specify blocks are left out.
iverilog -g2012 -gno-specify -DFUNCTIONAL -s gate_xcheck_tb -o $build/gate_xcheck.vvp \
  $build/cells.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $build/partition_sim.v $build/top_sim.v \
  tests/gate_xcheck/gate_xcheck_tb.sv > $build/build.log 2>&1 \
  || { grep -v 'sorry: ifnone' $build/build.log | tail -20; fail "build failed, see $build/build.log"; }
echo "build $(( $(date +%s) - start )) s" | tee -a $build/run.log

vvp -n $build/gate_xcheck.vvp $plusargs > $build/sim.log 2>&1
grep '^XCHECK' $build/sim.log | tee -a $build/run.log
echo "total $(( $(date +%s) - start )) s" | tee -a $build/run.log
grep -q '^XCHECK PASS' $build/sim.log
