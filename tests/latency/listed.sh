#!/usr/bin/env bash
# ============================================================================
# listed.sh : latency run against its row in signoff/pending
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

bash tests/latency/run.sh
status=$?
verdict=$(grep -E '^LATENCY (PASS|FAIL)' build/latency/run.log 2>/dev/null | tail -1)
row=$(grep -E '^own:latency:himlung_rtp[[:space:]]' signoff/pending 2>/dev/null)

if [ -z "$verdict" ]; then
  echo "latency: no verdict line, the run did not finish"
  exit 1
fi

# a pass needs no row, and a miss needs a row with its worst figure
worst=$(echo "$verdict" | sed -nE 's/.*worst ([0-9]+) cycles.*/\1/p')
if [ $status -eq 0 ]; then
  if [ -n "$row" ]; then
    echo "latency: passes, but signoff/pending still lists a miss"
    exit 1
  fi
  echo "latency: $verdict"
  exit 0
fi
if [ -z "$worst" ]; then
  echo "latency: verdict line without a worst figure: $verdict"
  exit 1
fi
if [ -z "$row" ] || ! echo "$row" | grep -qE "(^|[^0-9])$worst cycles"; then
  echo "latency: $verdict, and signoff/pending lists no miss of $worst cycles"
  exit 1
fi
echo "latency: listed miss, $verdict"
