#!/usr/bin/env bash
# Scan shift simulation of the gate-level netlist through every chain (Verilator).
# Usage: scripts/scan_sim.sh NETLIST ODB OUT_DIR, paths from the repository root
# Exit status 0 pass, 1 a chain failed, 2 the check could not run to its end.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
odb=${2:?database}
out=${3:?output folder}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "scan_sim: $1" >&2
  exit 2
}

# Tools and inputs
for tool in openroad yosys verilator make timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
test -f "$netlist" || fail "missing netlist $netlist"
test -f "$odb" || fail "missing database $odb"

lib=$flow_home/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT RVT; do
  for group in AO OA INVBUF SIMPLE SEQ; do
    file=$(ls "$lib"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
    test -n "$file" || fail "no $group $vt Liberty in $lib"
    libs+=("$file")
  done
done

mkdir -p "$out"
rm -rf "$out"/{chains.txt,links.txt,chains.log,yosys.log,cells.v,compile.log,obj,sim.log}

# Chains in the database
SCAN_ODB=$odb SCAN_TABLE=$out/chains.txt SCAN_LINKS=$out/links.txt \
  openroad -no_init -no_splash -exit scripts/scan_chains.tcl >"$out/chains.log" 2>&1 \
  || { cat "$out/chains.log" >&2; fail "chain tracing failed, see $out/chains.log"; }
test "$(wc -l <"$out/chains.txt")" -eq 8 || fail "the database does not give eight chains"

# Cell models
# Yosys writes each cell from its Liberty function, with flops as
# nonblocking processes, so the zero-delay clock tree settles before any flop
# output changes. The platform's own models build flops from primitives,
# which would race with the clock buffers. Yosys leaves out the clock gates,
# whose state table it cannot read, so they are written here.
read_commands=$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}")
yosys -q -l "$out/yosys.log" -p "$read_commands write_verilog -noattr $out/cells.v" >/dev/null \
  || fail "cell model generation failed, see $out/yosys.log"
for gate in $(grep -oE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' "$netlist" | sort -u); do
  cat >>"$out/cells.v" <<EOF

module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# Compile
# Warnings stay fatal, except for the open outputs of the clock tree's dummy
# loads. Every flop starts from a random state, so that no chain can pass on
# what it held before the pattern.
start=$SECONDS
verilator --binary --timing -j 4 --top-module scan_shift_tb --x-initial unique -Wno-PINMISSING -Mdir "$out/obj" \
  tb/scan_shift_tb.sv "$netlist" "$out/cells.v" tb/models/*.sv >"$out/compile.log" 2>&1 \
  || { grep -m 20 '%' "$out/compile.log" >&2; fail "compile failed, see $out/compile.log"; }
echo "scan_sim: compile took $((SECONDS - start)) s"

# Simulate
timeout 300 "$out/obj/Vscan_shift_tb" +chains="$out/chains.txt" +verilator+rand+reset+2 +verilator+seed+7 \
  >"$out/sim.log" 2>&1
status=$?
test $status -eq 124 && fail "simulation timed out after 300 s"
test $status -eq 0 || fail "the simulation exited with status $status, see $out/sim.log"

# Result
grep "^SCAN" "$out/sim.log"
grep -q "^SCAN ERROR" "$out/sim.log" && fail "the bench could not read the chain table"
test "$(grep -c '^SCAN chain' "$out/sim.log")" -eq 8 || fail "no result for every chain in $out/sim.log"
if grep -q "^SCAN FAIL" "$out/sim.log"; then
  echo "scan_sim: FAIL" >&2
  exit 1
fi
grep -q "^SCAN PASS" "$out/sim.log" || fail "no result in $out/sim.log"
echo "scan_sim: PASS"
