#!/usr/bin/env bash
# Whole-chip testbench with synchronizers that may take a change one edge late
#
# Usage: fix/crossing_sim.sh COPY WORK_DIR, paths from the repository root
# COPY is a copy that make fix-src builds. CROSSING_SEEDS and CROSSING_RUNS
# override the seeds and the runs. Exit status 0 pass, 1 a check failed,
# 2 the check could not run to its end.
set -uo pipefail
cd "$(dirname "$0")/.."

copy=${1:?copy}
work=${2:?work folder}
seeds=${CROSSING_SEEDS:-1 2 3 4 5 6 7 8}
runs=${CROSSING_RUNS:-core_reset fabric_reset crossing_core crossing_fabric}

fail() {
  echo "crossing_sim: $1" >&2
  exit 2
}

# Tools and inputs
for tool in verilator make python3 timeout xargs; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
test -f "$copy/design.json" || fail "no design.json in $copy"
for file in tb/crossing/vie_sync_late.sv tb/crossing/vie_tb_crossing_check.sv; do
  test -f "$copy/$file" || fail "missing $copy/$file"
done
for run in $runs; do
  test -f "$copy/tests/cases/$run/ctrl.hex" || fail "no case $run in $copy/tests/cases"
done
for run in fabric_reset crossing_fabric; do
  if [[ " $runs " == *" $run "* ]]; then
    test -f "$copy/tests/cases/$run/window.hex" || fail "no window.hex for $run in $copy/tests/cases"
  fi
done
rm -rf "$work"
mkdir -p "$work/runs"

# File list: the design's RTL with the synchronizer model in place of
# rtl/vie_sync.sv, the macro models and the bench with the checker
python3 - "$copy" >"$work/files.f" <<'EOF' || fail "no file list from $copy/design.json"
import json, os, sys

copy = sys.argv[1]
design = json.load(open(os.path.join(copy, "design.json")))
rtl = design["files"]
sync = [name for name in rtl if name.endswith("/rtl/vie_sync.sv")]
if len(sync) != 1:
    sys.exit("design.json lists rtl/vie_sync.sv %d times" % len(sync))
rtl = [name for name in rtl if name not in sync] + [os.path.join(copy, "tb/crossing/vie_sync_late.sv")]
models = [os.path.join(copy, "tb/models", macro + ".sv") for macro in design["macros"]]
bench = design["bench"]["files"] + [os.path.join(copy, "tb/crossing/vie_tb_crossing_check.sv")]
missing = [name for name in models + rtl + bench if not os.path.isfile(name)]
if missing:
    sys.exit("missing %s" % " ".join(missing))
print("\n".join(models + rtl + bench))
EOF

# The clock gate cell, whose platform model Verilator cannot read
cat >"$work/clock_gate.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Compile, with the sign-off bench's options
start=$SECONDS
timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -j 4 --top-module dinuba_vie_tb -Mdir "$work/obj" -o bench "$work/clock_gate.sv" -f "$work/files.f" \
  >"$work/compile.log" 2>&1
status=$?
test $status -eq 124 && fail "compile timed out after 900 s"
test $status -eq 0 || { grep -m 20 '%Error' "$work/compile.log" >&2; fail "compile failed, see $work/compile.log"; }
echo "crossing_sim: compile took $((SECONDS - start)) s"

# Runs, four at a time
start=$SECONDS
export work copy
for run in $runs; do
  for seed in $seeds; do
    echo "$run $seed"
  done
done | xargs -P 4 -n 2 bash -c '
  log=$work/runs/$0.seed$1.log
  timeout 120 "$work/obj/bench" +verilator+seed+1 +test=$0 +cases=$copy/tests/cases +period_ns=1 +sync_seed=$1 \
    >"$log" 2>&1
  echo $? >"$log.status"'
echo "crossing_sim: $(ls "$work"/runs/*.log | wc -l) runs took $((SECONDS - start)) s"

# Verdicts
passed=0
failed=0
broken=0
: >"$work/summary.txt"
for run in $runs; do
  for seed in $seeds; do
    log=$work/runs/$run.seed$seed.log
    status=$(cat "$log.status" 2>/dev/null || echo none)
    if [ "$status" = 124 ]; then
      echo "crossing_sim: $run seed $seed timed out after 120 s"
      broken=$((broken + 1))
    elif grep -q -E "^ERROR (missing case file|case )" "$log"; then
      echo "crossing_sim: $run seed $seed could not load its case: $(grep -m 1 '^ERROR' "$log")"
      broken=$((broken + 1))
    elif grep -q "^BENCH FAIL" "$log" || grep -q "^CROSSING FAIL" "$log"; then
      echo "crossing_sim: $run seed $seed FAIL"
      grep "^ERROR" "$log" | head -4 | sed 's/^/  /'
      grep "^ERROR" "$log" | sed "s/^/$run seed $seed: /" >>"$work/summary.txt"
      failed=$((failed + 1))
    elif [ "$status" = 0 ] && grep -q "^BENCH PASS" "$log" && grep -q "^CROSSING PASS" "$log"; then
      passed=$((passed + 1))
    else
      echo "crossing_sim: $run seed $seed gave no verdict (exit $status), see $log"
      broken=$((broken + 1))
    fi
  done
done
for run in $runs; do
  grep -h "^NOTE crossing" "$work/runs/$run.seed${seeds%% *}.log" | sed "s/^NOTE crossing:/crossing_sim: $run seed ${seeds%% *}:/"
done
echo "crossing_sim: $passed passed, $failed failed, $broken without a verdict"

# Result
test $broken -eq 0 || fail "$broken runs did not complete"
if [ $failed -ne 0 ]; then
  echo "crossing_sim: FAIL, see $work/summary.txt" >&2
  exit 1
fi
echo "crossing_sim: PASS"
