#!/usr/bin/env bash
# ============================================================================
# clock_tree.sh : flat clock insertion delay and skew
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

script_name=clock_tree
out=build/sta/clock_tree

# Himlung-RTP specification, section 10.3
max_insertion=5.1
max_skew=0.7
source tests/sta/inputs.sh

while (( $# )); do
  used=0
  input_option "$@" || used=$?
  if (( used == 0 )); then
    case "$1" in
      --max-insertion) max_insertion=$2; used=2 ;;
      --max-skew)      max_skew=$2; used=2 ;;
      *)               fail "unknown option $1" ;;
    esac
  fi
  shift $used
done
# The bounds can be tightened, never loosened.
awk -v insertion="$max_insertion" -v skew="$max_skew" 'BEGIN {
  ok = insertion ~ /^[0-9]*\.?[0-9]+$/ && skew ~ /^[0-9]*\.?[0-9]+$/ && insertion <= 5.1 && skew <= 0.7
  exit !ok }' || fail "--max-insertion and --max-skew take ns up to 5.1 and 0.7"

check_inputs
started=$(date +%s)
run_sessions tests/sta/clock_tree.tcl func
echo "$script_name: $session_count sessions in $(( $(date +%s) - started )) s"
echo "top       $top_netlist"
echo "partition $partition_netlist"
[[ $use_spef == 1 ]] || echo "parasitics none"
echo "arrivals of the rising edge at each clock pin, midway between early and late (ns)"
echo "late: the latest arrival with the 5% derate, not judged"
echo

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# Both clocks are held to the bounds, core_clk over the partitions' sinks too.
status=0
printf '%-5s %-9s %6s %8s %8s %10s %8s %8s  %s\n' corner clock sinks first mean insertion skew late verdict
for corner in $corners; do
  session=$out/func_$corner
  if ! session_ended $session; then
    printf '%-5s  did not finish: %s\n' $corner \
      "$(grep -m 1 -i 'error' $session/session.log || tail -n 1 $session/session.log)"
    status=1
    continue
  fi
  awk -F '\t' -v corner=$corner -v insertion=$max_insertion -v skew=$max_skew '
    $1 == "sinks" {
      verdict = "met"
      if ($6 + 0 > insertion + 0) verdict = "insertion over " insertion
      if ($7 + 0 > skew + 0) verdict = (verdict == "met" ? "" : verdict ", ") "skew over " skew
      if (verdict != "met") bad = 1
      printf "%-5s %-9s %6d %8.3f %8.3f %10.3f %8.3f %8.3f  %s\n", corner, $2, $3, $4, $5, $6, $7, $8, verdict
      clocks[$2] = 1
    }
    END { exit (bad || !("core_clk" in clocks)) }' $session/results.tsv || status=1
done

# ----------------------------------------------------------------------------
# Where the spread comes from
# ----------------------------------------------------------------------------
for corner in $corners; do
  session=$out/func_$corner
  session_ended $session || continue
  echo
  echo "$corner corner"
  awk -F '\t' '
    $1 == "unclocked" && $2 > 0 { print "  " $2 " register clock pins see no clock" }
    $1 == "note"                { print "  note: " $2 }
    $1 == "level"               { printf "  %-9s %-14s %6d sinks  first %7.3f  mean %7.3f  last %7.3f\n", $2, $3, $4, $5, $6, $7 }
    $1 == "own_mean"            { printf "  %-9s top registers without SRAMs (as sign-off counts them): %d, mean %.3f\n", $2, $3, $4 }
    $1 == "latest" || $1 == "earliest" {
      if (!seen[$1 $2]++) print "  " $1 " " $2 " sinks"
      printf "    %8.3f  %-14s %s\n", $3, $4, $5
    }' $session/results.tsv
done
echo

if (( status )); then
  echo "CLOCK TREE FAIL"
else
  echo "CLOCK TREE PASS"
fi
exit $status
