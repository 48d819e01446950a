#!/usr/bin/env bash
# Whole sign-off of the base design and the aging ECO, every level in hierarchy order, then the project's own checks; ends with a tally line.
set -uo pipefail
cd "$(dirname "$0")/.."

SIGNOFF_CORES=${SIGNOFF_CORES:-8}
SIDE_CORES=${SIDE_CORES:-4}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}   # --record for the run of record
out=build/signoff-logs
mkdir -p "$out"
passed=0
failed=0
failures=()

tally() {
  local name=$1 status=$2 start=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
  fi
  grep -E "^SIGNOFF|^(PASS|FAIL|OPEN)  |passed, [0-9]+ failed" "$out/$name.log" | tail -25 | sed 's/^/      /'
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  tally "$name" $? "$start"
}

# A step that runs beside the ones after it, joined with join_step.
declare -A side_pids side_starts
side_step() {
  local name=$1
  shift
  side_starts[$name]=$SECONDS
  "$@" > "$out/$name.log" 2>&1 &
  side_pids[$name]=$!
}

join_step() {
  local name=$1
  wait "${side_pids[$name]}"
  tally "$name" $? "${side_starts[$name]}"
}

# LAYOUT AND SIGN-OFF OF THE BASE DESIGN
# The partitions build side by side. The top and the ECO row then build from them while the partitions'
# sign-off runs on the remaining cores, because the top's levels check reads the partitions' verdicts.
step layout-partitions make -j2 final-sketch_row final-flow_cache abstract-sketch_row abstract-flow_cache
side_step layout-hhm_top make final-hhm_top
side_step layout-sketch_row_eco make eco-sketch_row_eco abstract-sketch_row_eco
for level in sketch_row flow_cache; do
  step "signoff-$level" signoff run signoff/$level.toml --out build/signoff/$level -j "$SIDE_CORES" $SIGNOFF_FLAGS
done
join_step layout-hhm_top
step signoff-hhm_top signoff run signoff/hhm_top.toml --out build/signoff/hhm_top -j "$SIGNOFF_CORES" $SIGNOFF_FLAGS

# LAYOUT AND SIGN-OFF OF THE ECO
join_step layout-sketch_row_eco
step signoff-sketch_row_eco signoff run signoff/sketch_row_eco.toml --out build/signoff/sketch_row_eco -j "$SIGNOFF_CORES" $SIGNOFF_FLAGS
step layout-hhm_top_eco make eco-hhm_top_eco
step signoff-hhm_top_eco signoff run signoff/hhm_top_eco.toml --out build/signoff/hhm_top_eco -j "$SIGNOFF_CORES" $SIGNOFF_FLAGS

# OWN CHECKS OF THE BASE DESIGN
for level in sketch_row flow_cache hhm_top; do
  step "floorplan-$level" python3 checks/floorplan_check.py --level $level --db build/$level/final.odb \
    --pending signoff/pending
  step "targets-$level" python3 checks/targets/targets.py --level $level --pending signoff/pending
  step "scan-shift-$level" make check-scan-shift LEVEL=$level STAGE=final THREADS="$SIGNOFF_CORES"
done
step clock-tree python3 checks/clock_tree/clock_tree.py --runs build/signoff --out build/clock_tree
step flat-timing python3 checks/flat_timing/flat_timing.py --runs build/signoff --out build/flat_timing
step top-ir make check-top-ir

# OWN CHECKS OF THE ECO
# The flat checks read each level's run under its base name, so the ECO's runs are linked in under those.
eco_runs=build/signoff-eco-runs
rm -rf "$eco_runs"
mkdir -p "$eco_runs"
ln -s ../signoff/hhm_top_eco "$eco_runs/hhm_top"
ln -s ../signoff/sketch_row_eco "$eco_runs/sketch_row"
ln -s ../signoff/flow_cache "$eco_runs/flow_cache"
step eco-changes make check-eco-changes
step clock-tree-eco python3 checks/clock_tree/clock_tree.py --runs "$eco_runs" --out build/clock_tree_eco
step flat-timing-eco python3 checks/flat_timing/flat_timing.py --runs "$eco_runs" --out build/flat_timing_eco
step top-ir-eco make check-top-ir TOP_IR_DB=build/hhm_top_eco/final.odb ROW_SIGNOFF=build/signoff/sketch_row_eco \
  TOP_IR_OUT=build/top_ir_eco

echo "signoff: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
