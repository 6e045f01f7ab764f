#!/usr/bin/env bash
# The clip ECO's bench and cases on release 1.0's RTL, which must fail
#
# Usage: eco/clip/bench_on_release_1.0.sh COPY WORK_DIR
# COPY is the patched copy that make clip-src builds. Run from the top of the
# repository. Release 1.0 passes reserved codes through, so the bench must
# fail on exactly the runs whose expected output the clip changes, and each
# of them on a beat whose only difference is a component outside 4 to 1019.

set -euo pipefail

copy=${1:?patched copy}
work=${2:?work folder}
rm -rf "$work"
mkdir -p "$work"

# Release 1.0's RTL with the copy's bench and cases
python3 - "$copy/design.json" "$work/design.json" "$copy/" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
prefix = sys.argv[3]
for key in ("files", "inc"):
    assert all(name.startswith(prefix) for name in design[key]), key
    design[key] = [name[len(prefix):] for name in design[key]]
    missing = [name for name in design[key] if not os.path.exists(name)]
    assert not missing, missing
json.dump(design, open(sys.argv[2], "w"), indent=2)
EOF
sed -e "s#build/clip/src/#$copy/#g" -e "s#^design = .*#design = \"$work/design.json\"#" \
  signoff/dinuba_vie_clip.toml > "$work/dinuba_vie_clip.toml"
grep -q "^design = \"$work/design.json\"" "$work/dinuba_vie_clip.toml"

status=0
signoff run "$work/dinuba_vie_clip.toml" --only design,bench -j 4 --out "$work/run" > "$work/signoff.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL|SIGNOFF)" "$work/signoff.log" || true
if [ "$status" -ne 1 ] || ! grep -q "^PASS  design" "$work/signoff.log" || ! grep -q "^FAIL  bench" "$work/signoff.log"; then
  echo "FAIL: expected the design check to pass and the bench check to fail (exit $status), see $work/signoff.log"
  exit 1
fi

# Failing runs against the changed expectations
python3 - "$copy" "$work/design.json" "$work/run" <<'EOF'
import glob, json, os, re, sys

copy, design_path, run = sys.argv[1:]
plusargs = json.load(open(design_path))["bench"]["plusargs"]
names = [re.search(r"\+test=(\S+)", entry).group(1) for entry in plusargs]


def expected_beats(root, name):
    path = os.path.join(root, "tests", "cases", name, "expect.hex")
    return open(path).read() if os.path.exists(path) else None


changed = {name for name in names if expected_beats(".", name) != expected_beats(copy, name)}
report = json.load(open(os.path.join(run, "report.json")))
failed = set()
for item in report["checks"]["bench"]["items"]:
    if item["name"].startswith("run/") and item["status"] != "pass":
        failed.add(re.match(r"run/test=([^,]+)", item["name"]).group(1))


def reserved(value):
    return [value >> shift & 0x3FF for shift in (0, 10, 20) if not 4 <= value >> shift & 0x3FF <= 1019]


def clip(value):
    return sum(min(max(value >> shift & 0x3FF, 4), 1019) << shift for shift in (0, 10, 20))


mismatch = re.compile(r"^ERROR core cycle (\d+): beat (\d+) expected tuser (\d) tlast (\d) tdata ([0-9a-f]+), "
                      r"got tuser (\d) tlast (\d) tdata ([0-9a-f]+)$")
faults = []
for name in names:
    if (name in failed) != (name in changed):
        faults.append("%s %s on release 1.0, but its expected output %s" % (
            name, "fails" if name in failed else "passes", "changed" if name in changed else "did not change"))
        continue
    if name not in failed:
        print("pass: %s passes, its expected output is release 1.0's" % name)
        continue
    log = glob.glob(os.path.join(run, "bench", "run.test=%s,*.log" % name))
    errors = [line.strip() for line in open(log[0]) if line.startswith("ERROR")] if len(log) == 1 else []
    found = mismatch.match(errors[0]) if errors else None
    if found is None:
        faults.append("%s fails without a beat mismatch first: %s" % (name, errors[:1]))
        continue
    cycle, beat, want_user, want_last, want, got_user, got_last, got = found.groups()
    want = int(want, 16)
    got = int(got, 16)
    if (want_user, want_last) != (got_user, got_last) or reserved(want) or not reserved(got) or clip(got) != want:
        faults.append("%s fails on beat %s by more than the clip: %s" % (name, beat, errors[0]))
        continue
    print("pass: %s fails first on beat %s at core cycle %s, tdata %08x for %08x, codes %s" % (
        name, beat, cycle, got, want, " ".join(str(code) for code in reserved(got))))

for fault in faults:
    print("FAIL: " + fault)
if faults:
    sys.exit(1)
print("release 1.0 fails the clip bench on %s, as it must" % ", ".join(sorted(failed)))
EOF
