#!/usr/bin/env bash
# Four-state check in Icarus: no control output unknown after reset.
# Usage: scripts/xcheck.sh [RTL_DIR [OUT_DIR]], paths from the repository root
# Exit status 0 pass, 1 an unknown control output, 2 the check could not run to its end.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/xcheck}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "xcheck: $1" >&2
  exit 2
}

# Tools and inputs
for tool in yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

lib=$flow_home/platforms/asap7/lib/NLDM
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$lib/fakeram_256x64.lib" "$lib/fakeregfile_128x64.lib" "$cells"; do
  test -f "$file" || fail "missing $file"
done

test -f "$rtl/vie_pkg.sv" || fail "no RTL in $rtl"
mkdir -p "$out"
rm -f "$out"/{yosys.log,dinuba_vie_net.v,compile.log,xcheck.vvp,sim.log}

# Generic netlist
# Icarus cannot read the RTL itself (unpacked array parameters), so Yosys
# elaborates it without cell mapping. The SRAMs and the clock-gate cell stay
# black boxes and get their simulation models below.
files=$(echo "$rtl/vie_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/vie_pkg.sv$'))
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib/fakeram_256x64.lib $lib/fakeregfile_128x64.lib
  read_slang --top dinuba_vie $files
  hierarchy -check -top dinuba_vie
  proc
  bwmuxmap
  check -assert
  write_verilog -noattr $out/dinuba_vie_net.v" >/dev/null \
  || { tail -20 "$out/yosys.log" >&2; fail "netlist elaboration failed, see $out/yosys.log"; }

# Compile
# The platform's cell models are read as they are. Icarus skips their timing
# checks and reports three edge paths it cannot model, which the check ignores.
iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" \
  tb/xcheck_tb.sv "$out/dinuba_vie_net.v" tb/models/*.sv "$cells" >"$out/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/compile.log" | head -20 >&2; fail "compile failed, see $out/compile.log"; }
if grep -v "$cells:[0-9]*: sorry: ifnone with an edge-sensitive path" "$out/compile.log" | grep -q .; then
  head -20 "$out/compile.log" >&2
  fail "unexpected compiler messages, see $out/compile.log"
fi

# Simulate
start=$SECONDS
timeout 100 vvp -n "$out/xcheck.vvp" >"$out/sim.log" 2>&1
status=$?
grep "^XCHECK" "$out/sim.log"
echo "xcheck: simulation took $((SECONDS - start)) s"
test $status -eq 124 && fail "simulation timed out after 100 s"
test $status -eq 0 || fail "vvp exited with status $status, see $out/sim.log"

# Result
if grep -q "^XCHECK FAIL" "$out/sim.log"; then
  echo "xcheck: FAIL, a control output is unknown after reset" >&2
  exit 1
fi
grep -q "^XCHECK INCOMPLETE" "$out/sim.log" && fail "the stimulus did not complete"
grep -q "^XCHECK PASS" "$out/sim.log" || fail "no result in $out/sim.log"
echo "xcheck: PASS"
