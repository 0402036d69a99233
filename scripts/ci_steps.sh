#!/usr/bin/env bash
# CI steps: function checks and the flow in parallel, then the checks on the placed database
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci-logs
logs=build/ci-logs
checks="${SIGNOFF_CI_CHECKS:-lock,design,bench,mutants,coverage}"
passed=0
failed=0
failures=""

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    failures="$failures $1"
    echo "FAIL $1 (log: $logs/$1.log)"
    tail -25 "$logs/$1.log"
  fi
}

# Sign-off function checks on the RTL, beside the flow
signoff run signoff/hjp.toml --only "$checks" --out build/signoff/ci-function -j 6 > "$logs/function.log" 2>&1 &
function_job=$!
make --no-print-directory ci-flow THREADS=8 > "$logs/flow.log" 2>&1 &
flow_job=$!

make --no-print-directory model-ref > "$logs/model-ref.log" 2>&1
record model-ref $?
make --no-print-directory reset-x > "$logs/reset-x.log" 2>&1
record reset-x $?
make --no-print-directory tap-status > "$logs/tap-status.log" 2>&1
record tap-status $?

wait $flow_job
record flow $?
if [ -f build/hjp/ci/4_place.odb ]; then
  signoff run signoff/hjp.toml --early build/hjp/ci/4_place.odb --out build/signoff/ci-early > "$logs/early.log" 2>&1
  record early $?
else
  echo "no placed database" > "$logs/early.log"
  record early 1
fi

wait $function_job
record function $?
grep -E "^(PASS|FAIL|OPEN|NOTE) |^SIGNOFF" "$logs/function.log" "$logs/early.log"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
