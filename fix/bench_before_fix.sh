#!/usr/bin/env bash
# Release 1.2's bench and cases on release 1.1's RTL, which must fail
#
# Usage: fix/bench_before_fix.sh COPY WORK_DIR
# COPY is a copy that make fix-src builds without fix/10_rtl.patch. Its RTL
# is release 1.1's and its bench and cases are release 1.2's. The bench must
# fail on exactly the runs that carry the frames of the history flag and
# fabric reset fixes, and pass every other run.

set -euo pipefail

copy=${1:?copy without the RTL fix}
work=${2:?work folder}
expected="core_reset fabric_reset history malformed"
rm -rf "$work/run"
mkdir -p "$work"

if grep -q "last_line_end" "$copy/rtl/vie_parser.sv"; then
  echo "FAIL: $copy holds the RTL fix"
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
for run in $expected; do
  log=$(ls "$work"/run/bench/*"test=$run"*.log 2>/dev/null | head -1)
  test -n "$log" || { echo "FAIL: no log of run $run"; exit 1; }
  grep -m 2 "^ERROR" "$log" | sed "s/^/  $run: /"
done
echo "The bench failed on release 1.1's RTL on the runs $expected, as it must"
