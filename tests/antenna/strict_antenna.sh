#!/usr/bin/env bash
# ============================================================================
# strict_antenna.sh : antenna ratios of both GDS with diode credit only for
#                     a diode that the net itself reaches
# ============================================================================
#
# The kit's antenna deck credits a net with a protection diode when any
# diode joins it through a higher metal, so nets across a partition's edge
# can break the rule in the GDS while that deck passes.  This check writes,
# at run time and into the build folder, a copy of the kit's deck that gives
# no such credit, runs it with KLayout on each GDS, and reads every flagged
# gate's cumulative ratios.  The kit's limit is 200; a ratio up to the bar
# (220 by default) may stand, above it the check fails.  Nothing of the kit
# is kept in the repository.
#
# usage: tests/antenna/strict_antenna.sh [--bar RATIO] [--out FOLDER] GDS:TOPCELL...
# It prints STRICT-ANTENNA PASS or STRICT-ANTENNA FAIL as its last line.

set -uo pipefail
cd "$(dirname "$0")/../.."

bar=220
out=build/antenna
fail() { echo "strict_antenna: $*"; echo "STRICT-ANTENNA FAIL"; exit 1; }

while [ $# -gt 0 ]; do
  case $1 in
    --bar) bar=${2:?}; shift 2 ;;
    --out) out=${2:?}; shift 2 ;;
    -*)    fail "unknown option $1" ;;
    *)     break ;;
  esac
done
[ $# -gt 0 ] || fail "no GDS given"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v klayout > /dev/null || fail "klayout not found"

decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s $decks/antenna.drc ] || fail "no antenna deck in $decks"
mkdir -p $out

# Diode credit only for a diode on the net's own shapes: the has_diode flag
# is never set, and each layer's ratio is 0 only where a diode of more than
# 0.16 um2 lies on the net itself.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" $decks/antenna.drc > $out/strict.drc
# each edit must have taken, else the copy is the kit's deck
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$decks'"; do
  grep -qF "$pattern" $out/strict.drc || fail "the strict deck lacks: $pattern"
done

status=0
for item in "$@"; do
  gds=${item%%:*}
  top=${item#*:}
  [ -s "$gds" ] && [ -n "$top" ] && [ "$top" != "$item" ] || fail "give GDS:TOPCELL, not $item"
  # KLayout resolves a relative report path against the input's folder
  report=$(realpath -m $out/$top.lyrdb)
  rm -f $report
  echo "$top: $(sha256sum $gds | cut -c1-16) $gds"
  start=$(date +%s)
  klayout -b -r $out/strict.drc -rd input=$(realpath $gds) -rd topcell=$top -rd report=$report > $out/$top.log 2>&1 \
    || fail "klayout stopped on $gds, see $out/$top.log"
  [ -s $report ] || fail "no report from $gds"
  echo "$top: deck took $(( $(date +%s) - start )) s"
  python3 tests/antenna/strict_report.py --bar $bar $report || status=1
done
if [ $status -eq 0 ]; then echo "STRICT-ANTENNA PASS"; else echo "STRICT-ANTENNA FAIL"; fi
exit $status
