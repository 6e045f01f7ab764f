#!/usr/bin/env bash
# Elaborate the whole block with another number of key classes.
# Usage: scripts/elaborate_k.sh K OUT_DIR [RTL_DIR]
set -euo pipefail
classes=$1
out=$2
rtl=${3:-rtl}
rm -rf "$out"
mkdir -p "$out/rtl"
cp "$rtl"/*.sv "$out/rtl/"

# K lives in the package; the bench never overrides it, so a copy is edited
sed -i "s/parameter int K = [0-9]*;/parameter int K = ${classes};/" "$out/rtl/vie_pkg.sv"
grep -q "parameter int K = ${classes};" "$out/rtl/vie_pkg.sv"

# Macros and the clock-gate cell are black boxes from their Liberty views
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
cp "$platform"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$out/seq.lib"
files=$(ls "$out"/rtl/vie_pkg.sv; ls "$out"/rtl/*.sv | grep -v vie_pkg.sv)
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $out/seq.lib $platform/fakeram_256x64.lib $platform/fakeregfile_128x64.lib; read_slang --top dinuba_vie $(echo $files); hierarchy -check -top dinuba_vie; proc; check -assert; stat" >/dev/null
grep -q "vie_key" "$out/yosys.log"
echo "elaborated dinuba_vie with K = ${classes}"
