#!/usr/bin/env bash
# Full sign-off of release 1.0 and of release 1.1, the functional ECO clip
# on release 1.0's final database. For each: the flow, the hand-off views,
# the sign-off command, the project's own checks and the views' checks.
# Each step runs even after an earlier one failed, so that one run shows
# every miss.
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

# Only SIGNOFF PASS is a pass here. $1 configuration, $2 run folder
signoff_full() {
  local args=(run "$1" -j "$jobs" --out "build/signoff_runs/$2")
  [ "$record" = 1 ] && args+=(--record)
  signoff "${args[@]}" > "$out/$2.out" 2>&1
  cat "$out/$2.out"
  grep -q "^SIGNOFF PASS" "$out/$2.out"
}

step flow make --no-print-directory eco
# The views come before the sign-off command, whose rebuilt check holds the
# committed views to these fresh ones.
step handoff make --no-print-directory handoff-release
step signoff signoff_full signoff/dinuba_vie.toml full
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

# Release 1.1
step clip-bench-on-release-1.0 make --no-print-directory clip-bench-on-release-1.0
step clip-flow make --no-print-directory clip-eco
step clip-handoff make --no-print-directory clip-handoff
step clip-signoff signoff_full signoff/dinuba_vie_clip.toml clip_full
step clip-scan-sim make --no-print-directory clip-scan-sim
step clip-xcheck make --no-print-directory clip-xcheck
step clip-check-targets make --no-print-directory clip-check-targets
step clip-check-handoff make --no-print-directory clip-check-handoff

grep -h "^SIGNOFF" "$out/full.out" "$out/clip_full.out" 2>/dev/null
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
