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

step model-check make --no-print-directory model-check
step function signoff_step build/ci/function.out make --no-print-directory function
step bench-faults make --no-print-directory bench-faults
step clip-bench signoff_step build/ci/clip-bench.out make --no-print-directory clip-bench
step elaborate-k12 make --no-print-directory elaborate-k12
step xcheck make --no-print-directory xcheck
step xcheck-broken make --no-print-directory xcheck-broken
step place make --no-print-directory place
step check-power-sources make --no-print-directory check-power-sources
step early signoff_step build/ci/early.out make --no-print-directory early
step check-floorplan make --no-print-directory check-floorplan
step check-floorplan-broken make --no-print-directory check-floorplan-broken

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
