#!/usr/bin/env bash
# Whole sign-off of every level in hierarchy order, then the project's own checks; ends with a tally line.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
SIGNOFF_CORES=${SIGNOFF_CORES:-8}
out=build/signoff-logs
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
  fi
  grep -E "^SIGNOFF|^(PASS|FAIL|OPEN)  |passed, [0-9]+ failed" "$out/$name.log" | tail -25 | sed 's/^/      /'
}

# LAYOUT
# Every level to GDS with the partitions' routed abstracts, partitions first.
step layout make final THREADS="$THREADS"

# SIGN-OFF
# The partitions' runs come first, because the top's levels check reads their verdicts.
for level in sketch_row flow_cache hhm_top; do
  step "signoff-$level" signoff run signoff/$level.toml -j "$SIGNOFF_CORES"
done

# OWN CHECKS
for level in sketch_row flow_cache hhm_top; do
  step "floorplan-$level" python3 checks/floorplan_check.py --level $level --db build/$level/final.odb \
    --pending signoff/pending
  step "targets-$level" python3 checks/targets/targets.py --level $level --pending signoff/pending
  step "scan-shift-$level" make check-scan-shift LEVEL=$level STAGE=final THREADS="$THREADS"
done
step clock-tree python3 checks/clock_tree/clock_tree.py --runs build/signoff --out build/clock_tree
step flat-timing python3 checks/flat_timing/flat_timing.py --runs build/signoff --out build/flat_timing
step top-ir make check-top-ir

echo "signoff: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
