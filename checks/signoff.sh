#!/usr/bin/env bash
# Whole sign-off of the base design and the aging ECO, every level in hierarchy order, then the project's own checks; ends with a tally line.
#
# The steps run as three chains so that the machine's cores stay busy (the thread counts are the flow's pinned ones):
#   1. the two partitions' layout side by side (7 + 7 threads);
#   2. beside the top's layout (8 threads): the ECO row's layout, then the sign-off of sketch_row, flow_cache and
#      sketch_row_eco (SIDE_CORES each);
#   3. beside the top's sign-off (SIDE_CORES): the ECO top's layout (8 threads); then the ECO top's sign-off and the
#      own checks and hand-off views of the base design, and last those of the ECO.
# A level's sign-off starts only after the sign-off of the levels that it instantiates, whose verdicts it reads.
set -uo pipefail
cd "$(dirname "$0")/.."

SIGNOFF_CORES=${SIGNOFF_CORES:-8}
SIDE_CORES=${SIDE_CORES:-7}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}   # --record for the run of record
out=build/signoff-logs
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# run_step NAME CMD...: runs CMD with its output in NAME.log and its exit status in NAME.rc.
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$out/$name.rc"
  return "$status"
}

# tally NAME: counts a step from its .rc file; a step without one (its chain stopped before it) fails.
tally() {
  local name=$1 status seconds
  if [ -f "$out/$name.rc" ]; then
    read -r status seconds < "$out/$name.rc"
  else
    status=missing
    seconds=0
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($seconds s, status $status)"
  fi
  [ -f "$out/$name.log" ] && grep -E "^SIGNOFF|^(PASS|FAIL|OPEN)  |passed, [0-9]+ failed" "$out/$name.log" | tail -25 | sed 's/^/      /'
}

step() {
  run_step "$@"
  tally "$1"
}

# LAYOUT OF THE PARTITIONS
step layout-partitions make -j2 final-sketch_row final-flow_cache abstract-sketch_row abstract-flow_cache

# LAYOUT OF THE TOP, BESIDE THE ECO ROW AND THE PARTITIONS' SIGN-OFF
# The ECO row's chain stops at its layout if that fails; the partitions' sign-off runs either way.
(
  run_step layout-sketch_row_eco make eco-sketch_row_eco abstract-sketch_row_eco
  row_eco=$?
  for level in sketch_row flow_cache; do
    run_step "signoff-$level" signoff run signoff/$level.toml --out build/signoff/$level -j "$SIDE_CORES" $SIGNOFF_FLAGS
  done
  [ "$row_eco" -eq 0 ] && run_step signoff-sketch_row_eco signoff run signoff/sketch_row_eco.toml \
    --out build/signoff/sketch_row_eco -j "$SIDE_CORES" $SIGNOFF_FLAGS
) &
partition_chain=$!
run_step layout-hhm_top make final-hhm_top
top_layout=$?

# SIGN-OFF OF THE TOP, BESIDE THE ECO TOP'S LAYOUT
wait "$partition_chain"
if [ "$top_layout" -eq 0 ] && [ -f "$out/layout-sketch_row_eco.rc" ] && [ "$(cut -d' ' -f1 "$out/layout-sketch_row_eco.rc")" = 0 ]; then
  run_step layout-hhm_top_eco make eco-hhm_top_eco abstract-hhm_top_eco &
  top_eco_chain=$!
else
  top_eco_chain=
fi
[ "$top_layout" -eq 0 ] && run_step signoff-hhm_top signoff run signoff/hhm_top.toml --out build/signoff/hhm_top \
  -j "$SIDE_CORES" $SIGNOFF_FLAGS
[ -n "$top_eco_chain" ] && wait "$top_eco_chain"

# SIGN-OFF OF THE ECO TOP, BESIDE THE OWN CHECKS OF THE BASE DESIGN
if [ -f "$out/layout-hhm_top_eco.rc" ] && [ "$(cut -d' ' -f1 "$out/layout-hhm_top_eco.rc")" = 0 ]; then
  run_step signoff-hhm_top_eco signoff run signoff/hhm_top_eco.toml --out build/signoff/hhm_top_eco \
    -j "$SIGNOFF_CORES" $SIGNOFF_FLAGS &
  top_eco_signoff=$!
else
  top_eco_signoff=
fi
for level in sketch_row flow_cache hhm_top; do
  run_step "floorplan-$level" python3 checks/floorplan_check.py --level $level --db build/$level/final.odb \
    --pending signoff/pending
  run_step "targets-$level" python3 checks/targets/targets.py --level $level --pending signoff/pending
  run_step "scan-shift-$level" make check-scan-shift LEVEL=$level STAGE=final THREADS=4
done
run_step clock-tree python3 checks/clock_tree/clock_tree.py --runs build/signoff --out build/clock_tree
run_step flat-timing python3 checks/flat_timing/flat_timing.py --runs build/signoff --out build/flat_timing
run_step top-ir make check-top-ir
run_step handoff-base make handoff-base
[ -n "$top_eco_signoff" ] && wait "$top_eco_signoff"

# OWN CHECKS OF THE ECO
# The flat checks read each level's run under its base name, so the ECO's runs are linked in under those.
eco_runs=build/signoff-eco-runs
rm -rf "$eco_runs"
mkdir -p "$eco_runs"
ln -s ../signoff/hhm_top_eco "$eco_runs/hhm_top"
ln -s ../signoff/sketch_row_eco "$eco_runs/sketch_row"
ln -s ../signoff/flow_cache "$eco_runs/flow_cache"
run_step eco-changes make check-eco-changes
run_step clock-tree-eco python3 checks/clock_tree/clock_tree.py --runs "$eco_runs" --out build/clock_tree_eco
run_step flat-timing-eco python3 checks/flat_timing/flat_timing.py --runs "$eco_runs" --out build/flat_timing_eco
run_step top-ir-eco make check-top-ir TOP_IR_DB=build/hhm_top_eco/final.odb ROW_SIGNOFF=build/signoff/sketch_row_eco \
  TOP_IR_OUT=build/top_ir_eco
run_step handoff-eco make handoff-eco

# TALLY, in hierarchy order
for name in layout-sketch_row_eco signoff-sketch_row signoff-flow_cache signoff-sketch_row_eco layout-hhm_top \
  signoff-hhm_top layout-hhm_top_eco signoff-hhm_top_eco \
  floorplan-sketch_row targets-sketch_row scan-shift-sketch_row floorplan-flow_cache targets-flow_cache \
  scan-shift-flow_cache floorplan-hhm_top targets-hhm_top scan-shift-hhm_top clock-tree flat-timing top-ir \
  handoff-base eco-changes clock-tree-eco flat-timing-eco top-ir-eco handoff-eco; do
  tally "$name"
done

echo "signoff: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
