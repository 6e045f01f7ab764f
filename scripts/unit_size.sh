#!/usr/bin/env bash
# Cells and area of dinuba_vie by unit
# Usage: scripts/unit_size.sh OUT_DIR CSV, paths from the repository root
# Exit status 0 written, 1 a module that belongs to no unit, 2 the run could not finish.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: $0 OUT_DIR CSV" >&2
  exit 2
fi

out=$(realpath -m "$1")
csv=$2
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "unit_size: $1" >&2
  exit 2
}

# Tools and inputs
for tool in make yosys python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
test -f "$flow_home/Makefile" || fail "no flow in $flow_home"
test -n "${SYNTH_DONT_USE_CELLS:-}" || fail "SYNTH_DONT_USE_CELLS is not set, run it through make unit-size"

rtl=$(ls "$PWD"/rtl/*.sv | sort | tr '\n' ' ')
test -n "$rtl" || fail "no RTL in rtl/"
mkdir -p "$out"

orfs() {
  make --no-print-directory -f "$flow_home/Makefile" \
    DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$out/$1" RTL_FILES="$rtl" \
    DONT_USE_CELLS="$SYNTH_DONT_USE_CELLS" NUM_CORES=2 "${@:2}"
}

# Synthesis, flat and with unit boundaries
# Both run the flow's own synthesis steps with the settings of the synth
# stage. The units run adds a hook that marks the unit modules before
# synthesis, so that flattening stops at them and each unit is mapped on
# its own. The flat run is made again here because the flow's netlist has
# its flops swapped for scan flops by then.
rm -rf "$out/flat" "$out/units"
echo "unit_size: flat synthesis and synthesis with unit boundaries in $out"
orfs flat do-yosys-canonicalize do-yosys > "$out/flat.log" 2>&1 &
flat_job=$!
orfs units SYNTH_CANONICALIZE_TCL="$PWD/scripts/unit_keep.tcl" \
  do-yosys-canonicalize do-yosys > "$out/units.log" 2>&1 &
units_job=$!

for view in flat units; do
  job=${view}_job
  wait "${!job}" || { tail -20 "$out/$view.log" >&2; fail "$view synthesis failed, see $out/$view.log"; }
  test -s "$out/$view/results/asap7/dinuba_vie/base/1_2_yosys.v" || fail "$view synthesis wrote no netlist"
done

# Cell statistics
orfs units print-LIB_FILES | sed -n 's/^LIB_FILES: //p' | tr ' ' '\n' | sed '/^$/d' > "$out/liberty.txt"
test -s "$out/liberty.txt" || fail "the flow gave no Liberty files"

for view in flat units; do
  yosys -q -l "$out/stat_$view.log" -p "
    read_liberty -lib $(tr '\n' ' ' < "$out/liberty.txt")
    read_verilog $out/$view/results/asap7/dinuba_vie/base/1_2_yosys.v
    hierarchy -check -top dinuba_vie
    tee -q -o $out/stat_$view.json stat -json -top dinuba_vie" > /dev/null \
    || fail "cell statistics of the $view netlist failed, see $out/stat_$view.log"
done

# Units
python3 scripts/unit_size.py "$out/stat_units.json" "$out/stat_flat.json" "$csv" $(cat "$out/liberty.txt")
