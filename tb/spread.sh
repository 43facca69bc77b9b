#!/usr/bin/env bash
# ============================================================================
# spread.sh : workload and random-event rates over other generator seeds
# ============================================================================
#
# For each seed, writes the workload and random cases of that seed into a
# folder of their own (never tests/cases), runs the bench's workload test on
# them and prints the rates against plan beside each case's load bound, the
# total pairs over four times the largest partition's pairs (specification,
# section 12.3).  The bench must already be built by tb/run.sh in the same
# build folder.  The spread seeds are not part of the goal (specification,
# sections 12.2 and 12.3); the random case of a seed below the bench's 0.90
# floor fails its run, and its figure is still printed.
#
# usage: tb/spread.sh [--build FOLDER] [--jobs N] [SEED]...

set -u
cd "$(dirname "$0")/.."

build=build/tb
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=${2:?}; shift 2 ;;
    --jobs)  jobs=${2:?}; shift 2 ;;
    -*)      echo "usage: tb/spread.sh [--build FOLDER] [--jobs N] [SEED]..."; exit 2 ;;
    *)       break ;;
  esac
done
seeds=${*:-3 4 5 6 7 8 9 10}
bench=$build/obj/himlung_tb
[ -x $bench ] || { echo "spread: no bench at $bench, run tb/run.sh --build $build first"; exit 1; }

out=$build/spread
mkdir -p $out
for seed in $seeds; do
  python3 model/generate_cases.py --workload-seed $seed --cases $out/seed_$seed > $out/generate_$seed.log 2>&1 \
    || { cat $out/generate_$seed.log; echo "spread: seed $seed: case generation failed"; exit 1; }
done

running=0
for seed in $seeds; do
  timeout 300 $bench +test=workload +case_dir=$out/seed_$seed +period_ns=7.27 > $out/run_$seed.log 2>&1 &
  running=$((running + 1))
  if [ $running -ge $jobs ]; then wait -n; running=$((running - 1)); fi
done
wait

python3 - $out $seeds <<'EOF'
import pathlib, random, re, sys
sys.path.insert(0, "model")
import generate_cases

out = pathlib.Path(sys.argv[1])
seeds = [int(seed) for seed in sys.argv[2:]]

def bound(case, seed):
    _, events = case(random.Random(seed))
    totals = [0] * 4
    for tracks, hits in events:
        totals = [a + b for a, b in zip(totals, generate_cases.partition_pairs(tracks, hits))]
    return sum(totals) / (4 * max(totals)), sum(totals)

def figure(text, name):
    found = re.findall(rf"^FIGURE {name} ([0-9.]+)$", text, re.MULTILINE)
    return float(found[0]) if len(found) == 1 else None

print("  seed  pairs  workload  bound  random  bound  random run")
rows = []
missing = 0
for seed in seeds:
    text = (out / f"run_{seed}.log").read_text()
    rate = figure(text, "pairs_per_kcycle")
    random_rate = figure(text, "random_pairs_per_kcycle")
    multipliers = figure(text, "solver_multipliers")
    if rate is None or random_rate is None or multipliers is None:
        print(f"  {seed:4d}  figures missing, see {out}/run_{seed}.log")
        missing += 1
        continue
    plan = 4000 * multipliers / 48
    balanced_bound, pairs = bound(generate_cases.case_workload, seed)
    random_bound, _ = bound(generate_cases.case_random, seed)
    verdict = "pass" if "BENCH PASS" in text and "BENCH FAIL" not in text else "fail"
    rows.append((rate / plan, random_rate / plan))
    print(f"  {seed:4d}  {pairs:5d}  {rate / plan:8.3f}  {balanced_bound:5.3f}  {random_rate / plan:6.3f}  "
          f"{random_bound:5.3f}  {verdict}")
if rows:
    for index, name in ((0, "workload"), (1, "random")):
        values = [row[index] for row in rows]
        print(f"  {name:8s} mean {sum(values) / len(values):.3f}, worst {min(values):.3f} over {len(values)} seeds")
sys.exit(1 if missing else 0)
EOF
