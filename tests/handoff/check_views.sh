#!/usr/bin/env bash
# ============================================================================
# check_views.sh : handed-off partition views against flow and sign-off
# ============================================================================

# Arguments: [--config signoff.toml] [--logs folder]... handoff_folder.
# Without --logs the top's base and eco flow logs are read.

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

config=$root/signoff/himlung_rtp.toml
logs=()
while [ $# -gt 0 ]; do
  case $1 in
    --config) config=${2:?--config needs a file}; shift 2 ;;
    --logs)   logs+=("${2:?--logs needs a folder}"); shift 2 ;;
    --*)      echo "check_views: unknown option $1" >&2; exit 2 ;;
    *)        break ;;
  esac
done
if [ $# -ne 1 ]; then
  echo "usage: check_views.sh [--config signoff.toml] [--logs folder]... handoff_folder" >&2
  exit 2
fi
views=$1/rtp_partition
if [ ${#logs[@]} -eq 0 ]; then
  logs=($root/build/himlung_rtp/logs/ihp-sg13g2/himlung_rtp/base
        $root/build/himlung_rtp/logs/ihp-sg13g2/himlung_rtp/eco)
fi

failures=0
fail() {
  echo "FAIL    $*"
  failures=$((failures + 1))
}

# compares a file read elsewhere with the handed-off view of the same name,
# once that view is known to be there
compare() {
  local view=$1 other=$2 source=$3
  if [ ! -f "$views/$view" ]; then
    return
  elif [ ! -f "$other" ]; then
    fail "$other, named by $source, does not exist"
  elif [ "$(sha256sum < "$views/$view")" != "$(sha256sum < "$other")" ]; then
    fail "$other, named by $source, differs from $view"
  else
    echo "same    $other ($source)"
  fi
}

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
handed_off="rtp_partition.lef rtp_partition_slow.lib rtp_partition_typ.lib rtp_partition_fast.lib"
for view in $handed_off; do
  [ -f "$views/$view" ] || fail "$view is not in $views"
done

# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------
# The macro entry gives the LEF and one Liberty file a corner, relative to
# the project folder.
entry=$(python3 - "$config" <<'EOF'
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
for macro in config.get("macro", []):
    if macro.get("name") == "rtp_partition":
        libs = macro.get("lib", {})
        for key, path in [("lef", macro.get("lef")), ("slow", libs.get("slow")),
                          ("typical", libs.get("typical")), ("fast", libs.get("fast"))]:
            print(key, path or "-")
EOF
)
if [ $? -ne 0 ]; then
  fail "cannot read $config"
elif [ -z "$entry" ]; then
  fail "$config has no [[macro]] entry for rtp_partition"
fi

while read -r key path; do
  [ -n "$key" ] || continue
  case $key in
    lef)     view=rtp_partition.lef ;;
    slow)    view=rtp_partition_slow.lib ;;
    typical) view=rtp_partition_typ.lib ;;
    fast)    view=rtp_partition_fast.lib ;;
  esac
  if [ "$path" = "-" ]; then
    fail "$config names no $key view of rtp_partition"
    continue
  fi
  case $path in
    /*) ;;
    *)  path=$root/$path ;;
  esac
  compare $view "$path" "sign-off $key"
done <<< "$entry"

# ----------------------------------------------------------------------------
# Flow logs
# ----------------------------------------------------------------------------
# Only stage logs count.  An ad hoc run log, or the live copy of a running
# stage, says nothing about the databases in the results.
lef_reads=0
for folder in "${logs[@]}"; do
  if [ ! -d "$folder" ]; then
    fail "no log folder $folder"
    continue
  fi
  stage_logs=$(ls "$folder" | grep -E '^([1-6]_.*|eco_timing|generate_abstract)\.log$' | grep -v '\.tmp\.log$')
  if [ -z "$stage_logs" ]; then
    fail "no stage logs in $folder"
    continue
  fi

  lib_reads=0
  for log in $stage_logs; do
    reads=$(grep -E 'read_liberty|read_lef|LEF file:' "$folder/$log" \
      | grep -oE '[^[:space:],]*rtp_partition[^[:space:],/]*\.(lef|lib)' | sort -u)
    for path in $reads; do
      name=$(basename "$path")
      case " $handed_off " in
        *" $name "*) compare $name "$path" "$(basename "$folder")/$log" ;;
        *)           fail "$path, read by $(basename "$folder")/$log, is not a handed-off view" ;;
      esac
      case $name in
        *.lef) lef_reads=$((lef_reads + 1)) ;;
        *.lib) lib_reads=$((lib_reads + 1)) ;;
      esac
    done
  done
  [ $lib_reads -gt 0 ] || fail "no log in $folder reads a Liberty view of rtp_partition"
done
[ $lef_reads -gt 0 ] || fail "no flow log reads the LEF of rtp_partition"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ $failures -gt 0 ]; then
  echo "HANDOFF VIEWS FAIL, $failures findings"
  exit 1
fi
echo "HANDOFF VIEWS PASS"
