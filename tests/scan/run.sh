#!/bin/bash
# Scan shift through every chain of a stitched urx netlist
set -u
cd "$(dirname "$0")/../.."

netlist=${1:?usage: tests/scan/run.sh NETLIST [OUTPUT_DIR] [CHAIN_REPORT]}
out=${2:-build/checks/scan}
report=${3:-}
cells=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() { echo "SCAN FAIL: $*"; exit 1; }

for tool in iverilog vvp tclsh timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for f in tests/scan/urx_scan_tb.sv tests/scan/trace_chains.tcl "$netlist" $report $models; do
  [ -f "$f" ] || fail "$f not found"
done
mkdir -p "$out"

# The kit's cell models have no delay, so behind a clock tree a flip-flop whose clock comes
# through fewer buffers takes its new value before the next one in the chain samples it, and
# bits are lost. A run-time copy of the models gives every flip-flop output 0.1 ns.
grep -q "buf (Q, int_fwire_IQ);" "$cells/sg13g2_stdcell.v" || fail "flip-flop outputs not found in the cell models"
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
  "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_q_delay.v"
models="$cells/sg13g2_udp.v $out/sg13g2_stdcell_q_delay.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
start=$(date +%s)

# Chains in the netlist
tclsh tests/scan/trace_chains.tcl "$netlist" "$out/lengths.args" $report > "$out/trace.log" 2>&1
status=$?
cat "$out/trace.log"
[ $status -eq 0 ] || fail "chain trace of $netlist"

# Shift simulation
iverilog -g2012 -DFUNCTIONAL -o "$out/scan.vvp" -s urx_scan_tb \
  tests/scan/urx_scan_tb.sv "$netlist" $models > "$out/compile.log" 2>&1 \
  || { grep -v "sorry:" "$out/compile.log" | head -20; fail "compile, see $out/compile.log"; }

# An Icarus that leaves the cells' delayed timing-check signals undriven cannot simulate a flip-flop
if grep -q "delayed signal .* will not be driven" "$out/compile.log"; then
  fail "$(iverilog -V 2>&1 | head -1) does not drive the cell models' delayed signals"
fi

timeout 600 vvp -n "$out/scan.vvp" $(cat "$out/lengths.args") > "$out/sim.log" 2>&1
status=$?
grep -E "^ERROR|^chain|^SCAN" "$out/sim.log"
echo "$netlist: $(( $(date +%s) - start )) s, log $out/sim.log"
[ $status -eq 0 ] || fail "vvp exit status $status"
grep -q "^SCAN PASS" "$out/sim.log" || fail "$netlist"
