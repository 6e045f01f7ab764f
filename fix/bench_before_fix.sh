#!/usr/bin/env bash
# The copy's bench and cases on RTL without a fix, which must fail
#
# Usage: fix/bench_before_fix.sh COPY WORK_DIR FILE PATTERN RUN...
# COPY is a copy that make fix-src builds without one or more of the RTL
# patches, so that its bench and cases are the copy's own. FILE, a path in
# COPY, must not hold PATTERN, which only the left-out patch writes. The
# bench must fail on exactly the runs RUN..., which carry the frames of the
# left-out fix, and pass every other run.

set -euo pipefail

copy=${1:?copy without an RTL fix}
work=${2:?work folder}
file=${3:?file that shows the fix}
pattern=${4:?pattern that only the fix writes}
shift 4
test $# -gt 0 || { echo "FAIL: no runs that must fail"; exit 1; }
expected=$(printf '%s\n' "$@" | LC_ALL=C sort | tr '\n' ' ' | sed 's/ $//')
rm -rf "$work/run"
mkdir -p "$work"

test -f "$copy/$file" || { echo "FAIL: no $copy/$file"; exit 1; }
if grep -q -- "$pattern" "$copy/$file"; then
  echo "FAIL: $copy/$file holds the RTL fix ($pattern)"
  exit 1
fi
sed -e "s#build/fix/src/#$copy/#g" signoff/dinuba_vie_fix.toml > "$work/dinuba_vie_fix.toml"
grep -q "^design = \"$copy/design.json\"" "$work/dinuba_vie_fix.toml"

status=0
signoff run "$work/dinuba_vie_fix.toml" --only design,bench -j 4 --out "$work/run" > "$work/signoff.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL|SIGNOFF)" "$work/signoff.log" || true
if [ "$status" -ne 1 ] || ! grep -q "^PASS  design" "$work/signoff.log" || ! grep -q "^FAIL  bench" "$work/signoff.log"; then
  echo "FAIL: expected the design check to pass and the bench check to fail (exit $status), see $work/signoff.log"
  exit 1
fi

# Failing runs of the main bench
failed=$(python3 - "$work/run/report.json" <<'PYTHON'
import json, re, sys
report = json.load(open(sys.argv[1]))
names = []
for item in report["checks"]["bench"]["items"]:
    match = re.match(r"run/test=([^,]+)", item["name"])
    if match and item["status"] != "pass":
        names.append(match.group(1))
print(" ".join(sorted(names)))
PYTHON
)
echo "failing runs: $failed"
if [ "$failed" != "$expected" ]; then
  echo "FAIL: expected the runs $expected to fail"
  exit 1
fi
for run in "$@"; do
  log=$(ls "$work"/run/bench/*"test=$run"*.log 2>/dev/null | head -1)
  test -n "$log" || { echo "FAIL: no log of run $run"; exit 1; }
  grep -m 2 "^ERROR" "$log" | sed "s/^/  $run: /"
done
echo "The bench failed without the fix on the runs $expected, as it must"
