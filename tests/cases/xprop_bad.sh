#!/bin/bash
# The four-state check must reject urx with the reset taken off the dec_symbol register, in the
# RTL and in the gate netlist given as argument, the RTL without the coefficient clear, and the final
# revision's RTL (read with its defines) with the reset taken off the DFE taps.
set -u
cd "$(dirname "$0")/../.."

netlist=${1:?usage: tests/cases/xprop_bad.sh NETLIST [OUTPUT_DIR]}
out=${2:-build/checks/xprop_bad}
rtl_root=${RTL_ROOT:-.}
rm -rf "$out"
mkdir -p "$out/no_reset/rtl" "$out/no_clear/rtl" "$out/no_tap_reset/rtl"

# RTL copy without the reset value of dec_symbol
cp "$rtl_root"/rtl/*.sv "$out/no_reset/rtl/"
sed -i "/^ *dec_symbol <= '0;$/d" "$out/no_reset/rtl/urx.sv"
if [ "$(diff "$rtl_root/rtl/urx.sv" "$out/no_reset/rtl/urx.sv" | grep -c '^<')" != 1 ]; then
  echo "could not remove the dec_symbol reset from urx.sv"
  exit 1
fi

# RTL copy in which the canceller skips the coefficient clear after reset
cp "$rtl_root"/rtl/*.sv "$out/no_clear/rtl/"
sed -i "s/^\( *\)clear_busy <= 1'b1;$/\1clear_busy <= 1'b0;/" "$out/no_clear/rtl/urx_canceller.sv"
if [ "$(diff "$rtl_root/rtl/urx_canceller.sv" "$out/no_clear/rtl/urx_canceller.sv" | grep -c '^<')" != 1 ]; then
  echo "could not remove the coefficient clear from urx_canceller.sv"
  exit 1
fi

# Final revision's RTL copy in which the DFE taps have no reset value. Only the final revision's
# define builds the DFE, so this case passes if the check drops the design file's defines.
cp "$rtl_root"/rtl/*.sv "$out/no_tap_reset/rtl/"
sed -i "/^ *value <= '0;$/d" "$out/no_tap_reset/rtl/urx_dfe.sv"
if [ "$(diff "$rtl_root/rtl/urx_dfe.sv" "$out/no_tap_reset/rtl/urx_dfe.sv" | grep -c '^<')" != 1 ]; then
  echo "could not remove the tap reset from urx_dfe.sv"
  exit 1
fi

# Netlist copy with RESET_B of the flip-flop that drives dec_symbol[0] tied high, found by its
# output or, behind an output buffer, by its register name
awk '
  /^ *sg13g2_sdfrb/ { held = 1; block = "" }
  held {
    block = block $0 "\n"
    if ($0 ~ /\);/) {
      if (block ~ /\.Q\(dec_symbol\[0\]\)/ || block ~ /\\dec_symbol\[0\]\$/) { gsub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)", block); edits++ }
      printf "%s", block
      held = 0
    }
    next
  }
  { print }
  END { if (edits != 1) { print "edited " edits + 0 " flip-flops" > "/dev/stderr"; exit 1 } }
' "$netlist" > "$out/no_reset/netlist.v" || { echo "could not edit $netlist"; exit 1; }

RTL_ROOT=$out/no_reset tests/xprop/run.sh rtl "$out/no_reset/check_rtl" > "$out/no_reset_rtl.log" 2>&1
tests/xprop/run.sh "$out/no_reset/netlist.v" "$out/no_reset/check_netlist" > "$out/no_reset_netlist.log" 2>&1
RTL_ROOT=$out/no_clear tests/xprop/run.sh rtl "$out/no_clear/check_rtl" > "$out/no_clear_rtl.log" 2>&1
RTL_ROOT=$out/no_tap_reset DESIGN_FILE=designs/urx_final.json tests/xprop/run.sh rtl "$out/no_tap_reset/check_rtl" \
  > "$out/no_tap_reset_final_rtl.log" 2>&1

# Each must fail on an unknown dec_symbol
result=0
for case in no_reset_rtl no_reset_netlist no_clear_rtl no_tap_reset_final_rtl; do
  if grep -q "^XPROP PASS" "$out/$case.log" || ! grep -q "ERROR.*dec_symbol is" "$out/$case.log"; then
    echo "four-state check did not reject $case"
    result=1
  else
    grep -m 1 "ERROR" "$out/$case.log"
    grep "^unknown cycles" "$out/$case.log"
    echo "four-state check rejected $case"
  fi
done
exit $result
