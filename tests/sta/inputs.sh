# ============================================================================
# inputs.sh : netlists, parasitics and sessions of the flat design
# ============================================================================

top_results=build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/base
partition_results=build/rtp_partition/results/ihp-sg13g2/rtp_partition/base

top_netlist=$top_results/6_final.v
top_spef=$top_results/6_final.spef
partition_netlist=$partition_results/6_final.v
partition_spef=$partition_results/6_final.spef
signoff_top=""
signoff_partition=""
use_spef=1
jobs=4
corners="slow fast"

fail() {
  echo "$script_name: $*" >&2
  exit 1
}

# Returns the number of words that an input option takes, or 0 for any
# other option.
input_option() {
  case "$1" in
    --top)            top_netlist=$2; return 2 ;;
    --top-spef)       top_spef=$2; return 2 ;;
    --partition)      partition_netlist=$2; return 2 ;;
    --partition-spef) partition_spef=$2; return 2 ;;
    --signoff)        (( $# >= 3 )) || fail "--signoff takes the top's and the partition's folders"
                      signoff_top=$2; signoff_partition=$3; return 3 ;;
    --no-spef)        use_spef=0; return 1 ;;
    --corners)        corners=$2; return 2 ;;
    --jobs)           jobs=$2; return 2 ;;
    --out)            out=$2; return 2 ;;
  esac
  return 0
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
check_inputs() {
  for tool in sta python3; do
    command -v $tool > /dev/null || fail "$tool not found"
  done
  [[ -n "${PDK_ROOT:-}" && -n "${FLOW_HOME:-}" ]] || fail "PDK_ROOT and FLOW_HOME must be set"
  [[ "$jobs" =~ ^[1-4]$ ]] || fail "--jobs takes 1 to 4"
  for corner in $corners; do
    [[ "$corner" == slow || "$corner" == fast ]] || fail "unknown corner $corner"
  done

  # Sign-off keeps each level's layout netlist and per corner SPEF, the
  # latter already scaled to the corner's RC.
  if [[ -n "$signoff_top" ]]; then
    top_netlist=$signoff_top/layout/final.v
    partition_netlist=$signoff_partition/layout/final.v
  fi

  mkdir -p $out/netlists $out/spef
  top_netlist=$(netlist $top_netlist himlung_rtp)
  partition_netlist=$(netlist $partition_netlist rtp_partition)

  export FLAT_ROOT=$PWD
  export FLAT_TOP_NETLIST=$(realpath $top_netlist)
  export FLAT_PARTITION_NETLIST=$(realpath $partition_netlist)
  export FLAT_CLOCK_LIMITS
  FLAT_CLOCK_LIMITS=$(clock_limits) || fail "cannot read the clock limits"
}

# A database is written out as a netlist first, without its physical cells.
netlist() {
  local file=$1 level=$2
  [[ -f "$file" ]] || fail "missing $file"
  if [[ "$file" == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad not found"
    local written=$out/netlists/$level.v
    ODB=$file VERILOG=$written openroad -no_init -exit tests/sta/write_netlist.tcl \
      > $out/netlists/$level.log 2>&1 || fail "cannot write a netlist from $file, see $out/netlists/$level.log"
    [[ -s "$written" ]] || fail "no netlist written from $file"
    file=$written
  fi
  echo $file
}

# One line for each [[timing.clock]] entry: name, modes, hold, setup.
clock_limits() {
  python3 - signoff/himlung_rtp.limits.toml <<'EOF'
import sys, tomllib
for entry in tomllib.load(open(sys.argv[1], "rb"))["timing"]["clock"]:
    hold, setup = entry["uncertainty_ns"]
    print(entry["name"], ",".join(entry.get("modes", ["*"])), hold, setup)
EOF
}

# ----------------------------------------------------------------------------
# Parasitics of a corner
# ----------------------------------------------------------------------------
# The flow extracts once, at nominal RC.  Sign-off times the slow corner with 12%
# more capacitance and the fast one with 12% less, so the flow's SPEF is
# copied with its capacitance unit scaled the same way.
corner_spefs() {
  local corner=$1
  FLAT_TOP_SPEF=""
  FLAT_PARTITION_SPEF=""
  [[ $use_spef == 1 ]] || return 0

  if [[ -n "$signoff_top" ]]; then
    local name=slow_1p08V_125C
    [[ $corner == fast ]] && name=fast_1p32V_m40C
    FLAT_TOP_SPEF=$(realpath -m $signoff_top/parasitics/$name.spef)
    FLAT_PARTITION_SPEF=$(realpath -m $signoff_partition/parasitics/$name.spef)
    [[ -f "$FLAT_TOP_SPEF" ]] || fail "missing $FLAT_TOP_SPEF"
    [[ -f "$FLAT_PARTITION_SPEF" ]] || fail "missing $FLAT_PARTITION_SPEF"
    return 0
  fi

  local scale=1.12
  [[ $corner == fast ]] && scale=0.88
  FLAT_TOP_SPEF=$(realpath -m $out/spef/himlung_rtp_$corner.spef)
  FLAT_PARTITION_SPEF=$(realpath -m $out/spef/rtp_partition_$corner.spef)
  scale_spef $top_spef $FLAT_TOP_SPEF $scale
  scale_spef $partition_spef $FLAT_PARTITION_SPEF $scale
}

scale_spef() {
  local from=$1 to=$2 scale=$3
  [[ -f "$from" ]] || fail "missing $from"
  awk -v scale=$scale '
    !done && /^\*C_UNIT/ { $2 = $2 * scale; done = 1 }
    { print }
    END { if (!done) exit 1 }' $from > $to || fail "no *C_UNIT line in $from"
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One sta session for each mode and corner, at most $jobs at a time.  A
# session counts only if its results end with the line "end".
run_sessions() {
  local script=$1 modes=$2
  local started=0 corner mode
  for corner in $corners; do
    corner_spefs $corner
    for mode in $modes; do
      local session=$out/${mode}_$corner
      rm -rf $session
      mkdir -p $session
      if (( started >= jobs )); then
        wait -n || true
      fi
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SESSION=$(realpath $session) \
      FLAT_RESULTS=$(realpath $session)/results.tsv \
      FLAT_TOP_SPEF=$FLAT_TOP_SPEF FLAT_PARTITION_SPEF=$FLAT_PARTITION_SPEF \
        sta -no_init -no_splash -threads 1 -exit $script > $session/session.log 2>&1 &
      started=$((started + 1))
      session_count=$started
    done
  done
  wait || true
}

session_ended() {
  [[ -f "$1/results.tsv" ]] && [[ "$(tail -n 1 $1/results.tsv)" == end ]]
}
