#!/usr/bin/env bash
# Continuous-integration checks, each a step with a log under build/ci; ends with a tally line.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
SIGNOFF_CORES=${SIGNOFF_CORES:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -15 "$out/$name.log" | sed 's/^/      /'
  fi
}

# A signoff run passes here when its verdict is PASS, OPEN or PARTIAL (open items stand in signoff/pending).
signoff_step() {
  signoff run "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

docs() {
  local file
  for file in doc/*.rst; do
    python3 -m docutils --halt=warning "$file" /dev/null || return 1
  done
}

# FUNCTION
step lock signoff lock
step model python3 -m pytest -q -p no:cacheprovider model/tests
step cases python3 model/generate_cases.py --check
step partition_cases python3 model/generate_partition_cases.py --check
step docs docs
step four_state checks/four_state/run.sh --out "$out/four_state"
# The base design's benches. The ECO's read build/eco/src, which is made later, and run under their own
# configurations.
step coverage checks/coverage/run.sh --out "$out/coverage" --design design.json --design designs/sketch_row.json \
  --design designs/flow_cache.json

# Mutants repeat the bench many times, so this runs beside the flow.
signoff_step signoff/hhm_top.toml --only lock,design,bench,mutants -j "$SIGNOFF_CORES" --out "$out/function-hhm_top" \
  > "$out/function-hhm_top.log" 2>&1 &
function_job=$!
partition_jobs=()
for level in sketch_row flow_cache; do
  signoff_step signoff/$level.toml --only lock,design,bench,mutants -j 3 --out "$out/function-$level" \
    > "$out/function-$level.log" 2>&1 &
  partition_jobs+=("$level:$!")
done

# FLOW THROUGH GLOBAL PLACEMENT
step place_sketch_row make ci-place-sketch_row THREADS="$THREADS"
step floorplan_sketch_row python3 checks/floorplan_check.py --level sketch_row --db build/sketch_row/gplace.odb \
  --pending signoff/pending
step targets_sketch_row python3 checks/targets/targets.py --level sketch_row --items utilization,slvt \
  --db build/sketch_row/gplace.odb --pending signoff/pending
# The top's IR check needs a top with its grid and the partitions' sign-off reports, so only its unit tests
# run here.
step top_ir_tests python3 -m pytest -q -p no:cacheprovider checks/top_ir
step synth_flow_cache make synth-flow_cache THREADS="$THREADS"
step synth_hhm_top make synth-hhm_top THREADS="$THREADS"

# CONSTRAINTS AND TAPS
step early_sketch_row signoff_step signoff/sketch_row.toml --early build/sketch_row/gplace.odb -j "$THREADS" \
  --out "$out/early-sketch_row"
step early_flow_cache signoff_step signoff/flow_cache.toml --early build/flow_cache/synth.v -j "$THREADS" \
  --out "$out/early-flow_cache"
step early_hhm_top signoff_step signoff/hhm_top.toml --early build/hhm_top/synth.v -j "$THREADS" \
  --out "$out/early-hhm_top"

# AGING ECO
# The patched copy of the sources in build/eco/src, with its own model, cases and benches.
step eco_sources make eco-sources
step eco_tools python3 -m pytest -q -p no:cacheprovider flow/scripts/tests checks/eco_changes
step eco_model python3 -m pytest -q -p no:cacheprovider build/eco/src/model/tests
step eco_cases python3 build/eco/src/model/generate_cases.py --check
step eco_partition_cases python3 build/eco/src/model/generate_partition_cases.py --check
step function_sketch_row_eco signoff_step signoff/sketch_row_eco.toml --only lock,design,bench,mutants -j "$THREADS" \
  --out "$out/function-sketch_row_eco"
step function_hhm_top_eco signoff_step signoff/hhm_top_eco.toml --only lock,design,bench -j "$THREADS" \
  --out "$out/function-hhm_top_eco"

# FUNCTION RESULT
start=$SECONDS
if wait $function_job; then
  passed=$((passed + 1))
  echo "PASS  function-hhm_top"
else
  failed=$((failed + 1))
  failures+=("function-hhm_top")
  echo "FAIL  function-hhm_top"
fi
grep -E "^(PASS|FAIL|OPEN|N/A)  |^SIGNOFF|^figures" "$out/function-hhm_top.log" | sed 's/^/      /'

for entry in "${partition_jobs[@]}"; do
  level=${entry%%:*}
  if wait "${entry##*:}"; then
    passed=$((passed + 1))
    echo "PASS  function-$level"
  else
    failed=$((failed + 1))
    failures+=("function-$level")
    echo "FAIL  function-$level"
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A)  |^SIGNOFF" "$out/function-$level.log" | sed 's/^/      /'
done

# The bench figures of the top's function run against the latency and promotion limits.
step targets_bench python3 checks/targets/targets.py --level hhm_top --items latency,promotion \
  --bench-report "$out/function-hhm_top/report.json" --pending signoff/pending

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
