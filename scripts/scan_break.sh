#!/usr/bin/env bash
# Copy of a netlist in which one scan chain skips the flop near its middle.
# Usage: scripts/scan_break.sh NETLIST ODB CHAIN OUT_NETLIST, paths from the repository root
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
odb=${2:?database}
chain=${3:?chain}
broken=${4:?output netlist}
work=$(dirname "$broken")

fail() {
  echo "scan_break: $1" >&2
  exit 2
}

test -f "$netlist" || fail "missing netlist $netlist"
mkdir -p "$work"
SCAN_ODB=$odb SCAN_TABLE=$work/break_chains.txt SCAN_LINKS=$work/break_links.txt \
  openroad -no_init -no_splash -exit scripts/scan_chains.tcl >"$work/break_chains.log" 2>&1 \
  || fail "chain tracing failed, see $work/break_chains.log"

# The SI pin of one flop moves to the SI net of the flop before it, which
# then leaves the chain. Both nets must have plain names, which read the same
# in the database and in the netlist.
read -r skipped from to < <(awk -v chain="$chain" '
  $1 == chain {
    count++
    flop[$2] = $3
    net[$2] = $4
  }
  END {
    plain = "^[A-Za-z_][A-Za-z0-9_]*$"
    for (position = int(count / 2); position <= count; position++) {
      if (position > 1 && net[position] ~ plain && net[position - 1] ~ plain) {
        print flop[position - 1], net[position], net[position - 1]
        exit
      }
    }
  }' "$work/break_links.txt")
test -n "${to:-}" || fail "no link of chain $chain with plain net names"

test "$(grep -c -F ".SI($from)" "$netlist")" -eq 1 || fail "no single SI pin on $from in $netlist"
sed "s/\.SI($from)/.SI($to)/" "$netlist" >"$broken"
test "$(grep -c -F ".SI($to)" "$broken")" -eq 2 || fail "the rewired pin is not in $broken"
echo "scan_break: chain $chain skips $skipped, one SI pin moves from $from to $to"
