#!/bin/bash
# The scan check must reject a stitched urx netlist with one chain connection cut, and one
# with the scan enable of a single flip-flop tied low. The trace finds the first, only the
# shift simulation the second.
set -u
cd "$(dirname "$0")/../.."

netlist=${1:?usage: tests/cases/scan_broken_chain.sh STITCHED_NETLIST [OUTPUT_DIR]}
out=${2:-build/checks/scan_bad}
rm -rf "$out"
mkdir -p "$out"

# Copy of the netlist with one edit in the scan flip-flop numbered target in file order
edit_flop() {
  awk -v target="$1" -v edit="$2" '
    /^ *sg13g2_sdf/ { held = 1; block = "" }
    held {
      block = block $0 "\n"
      if ($0 ~ /\);/) {
        held = 0
        if (block !~ /\.SCD\(scan_in/ && ++count == target) {
          if (edit == "cut" && match(block, /\.Q\([^)]*\)/)) {
            q = substr(block, RSTART + 3, RLENGTH - 4)
            sub(/\.SCD\([^)]*\)/, ".SCD(" q ")", block)
            edits++
          }
          if (edit == "scan_enable" && sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)", block)) edits++
          match(block, /sg13g2_sdf[a-z0-9_]* +[^ ]+/)
          print edit ": " substr(block, RSTART, RLENGTH) > "/dev/stderr"
        }
        printf "%s", block
      }
      next
    }
    { print }
    END { if (edits != 1) exit 1 }
  ' "$netlist"
}

edit_flop 2500 cut > "$out/cut.v" 2> "$out/edits.txt" || { echo "could not cut a chain in $netlist"; exit 1; }
edit_flop 4500 scan_enable > "$out/scan_enable.v" 2>> "$out/edits.txt" || { echo "could not tie a scan enable in $netlist"; exit 1; }

cat "$out/edits.txt"

tests/scan/run.sh "$out/cut.v" "$out/check_cut" > "$out/cut.log" 2>&1
tests/scan/run.sh "$out/scan_enable.v" "$out/check_scan_enable" > "$out/scan_enable.log" 2>&1

# Each must fail for its own reason
result=0
if grep -q "^SCAN PASS" "$out/cut.log" || ! grep -q "^ERROR chain [0-9]: Q of" "$out/cut.log"; then
  echo "scan check did not reject the cut chain"
  result=1
else
  grep -m 2 "^ERROR" "$out/cut.log"
  echo "scan check rejected the cut chain"
fi
if grep -q "^SCAN PASS" "$out/scan_enable.log" || ! grep -q "^ERROR chain [0-9] shift" "$out/scan_enable.log"; then
  echo "scan check did not reject the flip-flop without scan enable"
  result=1
else
  grep -m 2 "^ERROR\|mismatches$" "$out/scan_enable.log" | head -2
  grep "[1-9][0-9]* mismatches" "$out/scan_enable.log"
  echo "scan check rejected the flip-flop without scan enable"
fi
exit $result
