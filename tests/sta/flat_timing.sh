#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat setup and hold of top and partitions
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

script_name=flat_timing
out=build/sta/flat_timing
modes="func shift bist"
paths=5
margin=0.0
source tests/sta/inputs.sh

while (( $# )); do
  used=0
  input_option "$@" || used=$?
  if (( used == 0 )); then
    case "$1" in
      --modes)  modes=$2; used=2 ;;
      --paths)  paths=$2; used=2 ;;
      --margin) margin=$2; used=2 ;;
      *)        fail "unknown option $1" ;;
    esac
  fi
  shift $used
done

for mode in $modes; do
  [[ "$mode" =~ ^(func|shift|bist)$ ]] || fail "unknown mode $mode"
done
[[ "$paths" =~ ^[1-9][0-9]*$ ]] || fail "--paths takes a positive count"
[[ "$margin" =~ ^[0-9]*\.?[0-9]+$ ]] || fail "--margin takes a slack in ns, 0 or more"

check_inputs
export FLAT_PATHS=$paths

started=$(date +%s)
run_sessions tests/sta/flat_timing.tcl "$modes"
echo "$script_name: $session_count sessions in $(( $(date +%s) - started )) s"
echo "top       $top_netlist"
echo "partition $partition_netlist"
if [[ $use_spef == 1 && -n "$signoff_top" ]]; then
  echo "parasitics from $signoff_top and $signoff_partition"
elif [[ $use_spef == 1 ]]; then
  echo "parasitics $top_spef and $partition_spef, capacitance scaled to the corner"
else
  echo "parasitics none"
fi
echo

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
status=0
printf '%-6s %-5s %10s %8s %10s %8s %12s %12s\n' \
  mode corner setup_ns failing hold_ns failing cross_setup cross_hold
for corner in $corners; do
  for mode in $modes; do
    session=$out/${mode}_$corner
    if ! session_ended $session; then
      printf '%-6s %-5s  did not finish: %s\n' $mode $corner \
        "$(grep -m 1 -i 'error' $session/session.log || tail -n 1 $session/session.log)"
      status=1
      continue
    fi
    awk -F '\t' -v mode=$mode -v corner=$corner -v margin=$margin '
      $1 == "worst"    { worst[$2] = $3 }
      $1 == "failing"  { failing[$2] = $3 }
      $1 == "crossing" && !($2 in cross) { cross[$2] = $3 }
      END {
        printf "%-6s %-5s %10s %8s %10s %8s %12s %12s\n", mode, corner,
          worst["setup"], failing["setup"], worst["hold"], failing["hold"], cross["setup"], cross["hold"]
        bad = 0
        for (side in worst) {
          if (worst[side] == "") bad = 1
          else if (worst[side] != "none" && worst[side] + 0 < margin + 0) bad = 1
        }
        if (!("setup" in worst) || !("hold" in worst) || !("setup" in cross) || !("hold" in cross)) bad = 1
        exit bad
      }' $session/results.tsv || status=1
  done
done

# ----------------------------------------------------------------------------
# Paths across partition boundaries
# ----------------------------------------------------------------------------
echo
echo "worst paths through a partition pin (slack ns, levels, start, end, partition pins)"
for corner in $corners; do
  for mode in $modes; do
    session=$out/${mode}_$corner
    session_ended $session || continue
    echo "$mode $corner"
    awk -F '\t' '
      $1 == "crossing" && $3 != "none" { printf "  %-5s %9s  %-28s %s\n         -> %s  [%s]\n", $2, $3, $4, $5, $6, $7 }
      $1 == "note"                     { print "  note: " $2 }
      $1 == "parasitics" && $5 > 0     { print "  note: " $5 " drivers partly without parasitics" }
      $1 == "reference"                { printf "  port reference for %s: %s, late arrival %.3f ns\n", $2, $3, $4 }
    ' $session/results.tsv
  done
done
echo
echo "reports in $out/MODE_CORNER/{setup,hold,crossing_setup,crossing_hold}.rpt"

if (( status )); then
  echo "FLAT TIMING FAIL"
else
  echo "FLAT TIMING PASS"
fi
exit $status
