#!/usr/bin/env bash
# Full sign-off of release 1.3: the patched copy through the flow, the
# hand-off views, the sign-off command, the project's own checks with their
# failing copies, and the views' checks. Each step runs even after an
# earlier one failed, so that one run shows every miss.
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

step flow make --no-print-directory fix-flow
# The views come before the sign-off command, whose rebuilt check holds the
# committed views to these fresh ones.
step handoff make --no-print-directory fix-handoff
step signoff signoff_full signoff/dinuba_vie_fix.toml fix_full
step scan-sim make --no-print-directory fix-scan-sim
step scan-sim-broken make --no-print-directory fix-scan-sim-broken
step xcheck make --no-print-directory fix-xcheck
step xcheck-broken make --no-print-directory fix-xcheck-broken
step check-floorplan make --no-print-directory fix-check-floorplan
step check-floorplan-broken make --no-print-directory fix-check-floorplan-broken
step check-targets make --no-print-directory fix-check-targets
step check-targets-broken make --no-print-directory fix-check-targets-broken
step check-handoff make --no-print-directory fix-check-handoff
step check-handoff-broken make --no-print-directory fix-check-handoff-broken
step crossing-sim make --no-print-directory crossing-sim
step crossing-sim-before make --no-print-directory crossing-sim-before
step bench-before-fix make --no-print-directory fix-bench-before
step bench-before-swap make --no-print-directory fix-bench-before-swap

grep -h "^SIGNOFF" "$out/fix_full.out" 2>/dev/null
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
