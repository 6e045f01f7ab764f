#!/usr/bin/env bash
# Full sign-off: the flow to GDS with its ECO, the sign-off command on the
# final database, the hand-off views, the project's own checks and the
# views' checks. Each step runs even after
# an earlier one failed, so that one run shows every miss.
set -uo pipefail
out=build/signoff_runs/full_steps
mkdir -p "$out"
record=${RECORD:-0}
jobs=${JOBS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name ($(date -u +%H:%M))"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   | /'
  fi
}

# Only SIGNOFF PASS is a pass here
signoff_full() {
  local args=(run signoff/dinuba_vie.toml -j "$jobs" --out build/signoff_runs/full)
  [ "$record" = 1 ] && args+=(--record)
  signoff "${args[@]}" > "$out/signoff.out" 2>&1
  cat "$out/signoff.out"
  grep -q "^SIGNOFF PASS" "$out/signoff.out"
}

step flow make --no-print-directory eco
# The views come before the sign-off command, whose rebuilt check holds the
# committed views to these fresh ones.
step handoff make --no-print-directory handoff
step signoff signoff_full
step scan-sim make --no-print-directory scan-sim
step scan-sim-broken make --no-print-directory scan-sim-broken
step xcheck make --no-print-directory xcheck
step xcheck-broken make --no-print-directory xcheck-broken
step check-floorplan make --no-print-directory check-floorplan
step check-floorplan-broken make --no-print-directory check-floorplan-broken
step check-targets make --no-print-directory check-targets
step check-targets-broken make --no-print-directory check-targets-broken
step check-lef make --no-print-directory check-lef
step check-lef-broken make --no-print-directory check-lef-broken
step check-liberty make --no-print-directory check-liberty
step check-liberty-broken make --no-print-directory check-liberty-broken
step check-sdc make --no-print-directory check-sdc
step check-sdc-broken make --no-print-directory check-sdc-broken

grep -h "^SIGNOFF" "$out/signoff.out" 2>/dev/null
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
