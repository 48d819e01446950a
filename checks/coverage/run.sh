#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

out=$root/build/coverage
limit=300
designs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$(realpath -m "$2"); shift 2 ;;
    --design) designs+=(--design "$(realpath -m "$2")"); shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) echo "coverage: unknown option $1"; exit 2 ;;
  esac
done
cd "$root"

fail() {
  echo "coverage: $*"
  echo "COVERAGE FAIL: $*"
  exit 1
}

for tool in verilator verilator_coverage python3 make timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# Verilator 5.032 gives no points to the arms of ?:, so the version goes into the summary with the figures.
version=$(verilator --version 2> /dev/null | awk '{print $2}')
case "$version" in
  5.*) ;;
  *) fail "Verilator 5 is needed, $(command -v verilator) is '${version:-unknown}'" ;;
esac

# OUTPUT FOLDER
# It is emptied first, so that no data of an earlier run can count.
if [ -d "$out" ] && [ -n "$(ls -A "$out")" ] && [ ! -f "$out/builds.txt" ]; then
  fail "$out holds other files, so it is not cleared"
fi
rm -rf "$out"
mkdir -p "$out/data"

# PLAN
# Benches and runs come from the bench sections of design.json and designs/*.json.
python3 checks/coverage/coverage.py plan --out "$out" "${designs[@]}" || fail "no plan of the bench builds"

# BUILD
# Verilation and the C++ compile share two threads, and -O1 keeps the compile to about a minute.
while read -r build; do
  echo "build $build"
  timeout 1200 verilator --binary --timing --coverage-line -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
    --Mdir "$out/$build/obj" -o bench -f "$out/$build/sources.f" \
    > "$out/$build/build.log" 2>&1 \
    || { grep -m 10 "%Error" "$out/$build/build.log"; fail "$build does not build, log in $out/$build/build.log"; }
done < "$out/builds.txt"

# RUN
# Every run starts from the project root, where the benches find their cases. A run passes when it ends with
# BENCH PASS and prints no failure, error or assertion.
failed=()
while read -r build; do
  while IFS=$'\t' read -r run plusargs; do
    log=$out/$build/run.$run.log
    start=$SECONDS
    # shellcheck disable=SC2086
    timeout "$limit" "$out/$build/obj/bench" +verilator+seed+1 $plusargs \
      +verilator+coverage+file+"$out/data/$build.$run.dat" > "$log" 2>&1 < /dev/null
    status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -E "BENCH FAIL|%Error|%Fatal|Assertion failed" "$log" \
        && [ -s "$out/data/$build.$run.dat" ]; then
      echo "PASS  $build $run ($((SECONDS - start)) s)"
    else
      [ $status -eq 124 ] && echo "coverage: $build $run gave no result within $limit s"
      echo "FAIL  $build $run (exit $status), log in $log"
      grep -m 5 -E "BENCH FAIL|%Error|%Fatal|Assertion failed" "$log" | sed 's/^/      /'
      failed+=("$build.$run")
    fi
  done < "$out/$build/runs.txt"
done < "$out/builds.txt"

# MERGE AND ANNOTATE
verilator_coverage --write "$out/merged.dat" "$out"/data/*.dat > "$out/merge.log" 2>&1 \
  || fail "verilator_coverage could not merge the run data, log in $out/merge.log"
verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" >> "$out/merge.log" 2>&1 \
  || fail "verilator_coverage could not write the line records, log in $out/merge.log"
verilator_coverage --annotate "$out/annotated" --annotate-all --annotate-min 1 --annotate-points \
  "$out/merged.dat" >> "$out/merge.log" 2>&1 \
  || fail "verilator_coverage could not annotate the sources, log in $out/merge.log"

# SUMMARY
# The state names the commit and whether the sources that the runs read differ from it.
state=$(git rev-parse --short HEAD 2> /dev/null || echo "no commit")
if [ -n "$(git status --porcelain -- rtl tb tests design.json designs 2> /dev/null)" ]; then
  state="$state with changes to the sources"
fi
printf '%s\n' "${failed[@]}" | grep -v '^$' > "$out/failed.txt"
python3 checks/coverage/coverage.py summary --plan "$out/plan.json" --data "$out/merged.dat" \
  --info "$out/merged.info" --failed "$out/failed.txt" --state "$state" --tool "Verilator $version" \
  --summary "$out/summary.txt" --uncovered "$out/uncovered.txt"
status=$?
[ $status -le 1 ] || fail "no summary of the coverage data"
exit $status
