#!/bin/bash
# Four-state run of urx on the RTL (argument "rtl") or on a gate netlist (its path)
set -u
cd "$(dirname "$0")/../.."

input=${1:?usage: tests/xprop/run.sh rtl|NETLIST [OUTPUT_DIR]}
out=${2:-build/checks/xprop}
rtl_root=${RTL_ROOT:-.}
design_file=${DESIGN_FILE:-designs/urx_base.json}
cells=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() { echo "XPROP FAIL: $*"; exit 1; }

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Sources
if [ "$input" = rtl ]; then
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_file") \
    || fail "cannot read $design_file"
  sources=$(for f in $files; do echo "$rtl_root/$f"; done)
  defines=$(python3 -c 'import json, sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1])).get("defines", [])))' "$design_file") \
    || fail "cannot read the defines of $design_file"
else
  sources=$input
  defines="-DNETLIST"
fi
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for f in tests/xprop/urx_xprop_tb.sv $sources $models; do
  [ -f "$f" ] || fail "$f not found"
done

# Compile and run
mkdir -p "$out"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL $defines -o "$out/xprop.vvp" -s urx_xprop_tb \
  tests/xprop/urx_xprop_tb.sv $sources $models > "$out/compile.log" 2>&1 \
  || { grep -v "sorry:" "$out/compile.log" | head -20; fail "compile, see $out/compile.log"; }

# An Icarus that leaves the cells' delayed timing-check signals undriven cannot simulate a flip-flop
if grep -q "delayed signal .* will not be driven" "$out/compile.log"; then
  fail "$(iverilog -V 2>&1 | head -1) does not drive the cell models' delayed signals"
fi

timeout 600 vvp -n "$out/xprop.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E "^ERROR|^decisions|^unknown|^XPROP" "$out/sim.log"
echo "$input: $(( $(date +%s) - start )) s, log $out/sim.log"
[ $status -eq 0 ] || fail "vvp exit status $status"
grep -q "^XPROP PASS" "$out/sim.log" || fail "$input"
