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
routed_odb=build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/eco/6_final.odb
source tests/sta/inputs.sh

while (( $# )); do
  used=0
  input_option "$@" || used=$?
  if (( used == 0 )); then
    case "$1" in
      --max-insertion) max_insertion=$2; used=2 ;;
      --max-skew)      max_skew=$2; used=2 ;;
      --routed-odb)    routed_odb=$2; used=2 ;;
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

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# Trunk runs longer than 20 um must lie on Metal4 or above at twice the
# layer's default width, and every trunk net must carry a non-default rule.
echo
echo "clock trunk in $routed_odb"
trunk=$out/trunk
rm -rf $trunk
mkdir -p $trunk
if ! command -v openroad > /dev/null; then
  echo "  openroad not found"
  status=1
elif [[ ! -f "$routed_odb" ]]; then
  echo "  missing $routed_odb"
  status=1
else
  TRUNK_ODB=$routed_odb TRUNK_RESULTS=$(realpath $trunk)/results.tsv \
    openroad -no_init -no_splash -threads 1 -exit tests/sta/trunk_routes.tcl > $trunk/session.log 2>&1 || true
  if ! session_ended $trunk; then
    printf '  did not finish: %s\n' \
      "$(grep -m 1 -i 'error' $trunk/session.log || tail -n 1 $trunk/session.log)"
    status=1
  else
    awk -F '\t' '
      function widen(name) { if (length(name) > column) column = length(name) }
      $1 == "partitions" { partitions = $2 }
      $1 == "rule"       { net[++nets] = $2; named[$2] = $3; widen($2) }
      $1 == "rule_layer" { layers[$2] = layers[$2] sprintf("    %-10s %8s %8s %14s %16s\n", $3, $4, $5, $6, $7) }
      $1 == "route"      { route[++routes] = $0; widen($2) }
      $1 == "miss"       { misses = misses "  " $2 ": " $3 "\n"; bad++ }
      END {
        printf "  %d partitions, %d trunk nets\n\n", partitions, nets
        printf "  %-*s %s\n", column, "net", "rule"
        for (i = 1; i <= nets; i++) printf "  %-*s %s\n", column, net[i], named[net[i]]
        for (name in layers) {
          printf "\n  rule %s (um)\n", name
          printf "    %-10s %8s %8s %14s %16s\n", "layer", "width", "spacing", "default width", "default spacing"
          printf "%s", layers[name]
        }
        printf "\n  %-*s %-10s %10s  %s\n", column, "net", "layer", "length_um", "width_um:length_um"
        for (i = 1; i <= routes; i++) {
          split(route[i], field, "\t")
          printf "  %-*s %-10s %10s  %s\n", column, field[2], field[3], field[4], field[5]
        }
        if (bad) printf "\n  trunk misses\n%s", misses
        else if (!nets) printf "\n  no trunk net found\n"
        else printf "\n  trunk met\n"
        exit (bad > 0 || nets == 0)
      }' $trunk/results.tsv || status=1
  fi
fi
echo

if (( status )); then
  echo "CLOCK TREE FAIL"
else
  echo "CLOCK TREE PASS"
fi
exit $status
