#!/usr/bin/env bash
# Run each CI step, keep going after a failure, and count the results.
set -uo pipefail
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# signoff prints SIGNOFF PARTIAL on success with --only and --early
signoff_step() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log"
}

step model-check make --no-print-directory fix-model-check
step function signoff_step build/ci/function.out make --no-print-directory fix-function
step bench-faults make --no-print-directory fix-bench-faults
step bench-before-fix make --no-print-directory fix-bench-before
step bench-before-swap make --no-print-directory fix-bench-before-swap
step crossing-sim make --no-print-directory crossing-sim
step crossing-sim-before make --no-print-directory crossing-sim-before
step elaborate-k12 make --no-print-directory fix-elaborate-k12
step xcheck make --no-print-directory fix-xcheck
step xcheck-broken make --no-print-directory fix-xcheck-broken
step place make --no-print-directory fix-place
step check-power-sources make --no-print-directory fix-check-power-sources
step early signoff_step build/ci/early.out make --no-print-directory fix-early
step check-floorplan make --no-print-directory fix-check-floorplan
step check-floorplan-broken make --no-print-directory fix-check-floorplan-broken

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
