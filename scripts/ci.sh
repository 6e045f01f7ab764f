#!/usr/bin/env bash
# Run each CI step, keep going after a failure, and count the results.
#
# The copy is built once. Three groups of steps then run side by side, each
# in its own order: the flow through global placement and its checks (the
# flow's 8 threads), the sign-off function run and the bench's planted
# faults (4 jobs), and the other function checks (4 jobs at a time). With
# FIX_SRC_BUILT=1 no step rebuilds the copy that the others read; the steps
# that build copies of their own set it to 0 for those.
set -uo pipefail
mkdir -p build/ci
results=build/ci/results.txt
: > "$results"
steps=16

step() {
  local name=$1
  shift
  local begin=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "== $name: passed ($((SECONDS - begin)) s)"
    echo "$name passed" >> "$results"
  else
    echo "== $name: FAILED ($((SECONDS - begin)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
    echo "$name FAILED" >> "$results"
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

flow_group() {
  step place make --no-print-directory fix-place
  step check-power-sources make --no-print-directory fix-check-power-sources
  step early signoff_step build/ci/early.out make --no-print-directory fix-early
  step check-floorplan make --no-print-directory fix-check-floorplan
  step check-floorplan-broken make --no-print-directory fix-check-floorplan-broken
}

function_group() {
  step function signoff_step build/ci/function.out make --no-print-directory fix-function
  step bench-faults make --no-print-directory fix-bench-faults
}

other_group() {
  step model-check make --no-print-directory fix-model-check
  step bench-before-fix make --no-print-directory fix-bench-before
  step bench-before-swap make --no-print-directory fix-bench-before-swap
  step crossing-sim make --no-print-directory crossing-sim
  step crossing-sim-before make --no-print-directory crossing-sim-before
  step elaborate-k12 make --no-print-directory fix-elaborate-k12
  step xcheck make --no-print-directory fix-xcheck
  step xcheck-broken make --no-print-directory fix-xcheck-broken
}

begin=$SECONDS
step src make --no-print-directory fix-src
if grep -q "^src passed$" "$results"; then
  export FIX_SRC_BUILT=1
  flow_group > build/ci/flow_group.out 2>&1 &
  function_group > build/ci/function_group.out 2>&1 &
  other_group > build/ci/other_group.out 2>&1 &
  wait
  cat build/ci/flow_group.out build/ci/function_group.out build/ci/other_group.out
fi

passed=$(grep -c " passed$" "$results")
failed=$(grep -c " FAILED$" "$results")
failures=$(grep " FAILED$" "$results" | cut -d" " -f1 | tr '\n' ' ')
if [ $((passed + failed)) -ne $steps ]; then
  echo "$((passed + failed)) of $steps steps gave a result"
  failed=$((failed + steps - passed - failed))
fi
if [ $failed -gt 0 ]; then
  echo "failed steps: $failures"
fi
echo "$passed passed, $failed failed in $((SECONDS - begin)) s"
[ $failed -eq 0 ]
