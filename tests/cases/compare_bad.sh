#!/bin/bash
# The floorplan comparison must pass a database against its own copy, and reject a copy with
# one SRAM moved, a copy with one pin moved, and a database that cannot be read.
set -u
cd "$(dirname "$0")/../.."

database=${1:?usage: tests/cases/compare_bad.sh PLACED_DB [OUTPUT_DIR]}
out=${2:-build/checks/compare_bad}
openroad="openroad -no_splash -exit -threads 4"
rm -rf "$out"
mkdir -p "$out"

if ! DB=$database OUT_DIR=$out $openroad tests/cases/compare_bad.tcl > "$out/copies.log" 2>&1; then
  tail -20 "$out/copies.log"
  echo "could not make the copies of $database"
  exit 1
fi
grep "^moved" "$out/copies.log"
echo "not a database" > "$out/unreadable.odb"

compare() {
  BASE_DB=$database FINAL_DB=$2 $openroad scripts/compare_floorplans.tcl > "$out/$1.log" 2>&1
}

# Each case must end as expected, and a failure must name what was changed
result=0
if compare copy "$out/copy.odb"; then
  tail -1 "$out/copy.log"
  echo "comparison passed the unchanged copy"
else
  grep "^DIFF\|^ERROR" "$out/copy.log"
  echo "comparison rejected the unchanged copy"
  result=1
fi

check_rejected() {
  local name=$1 expected=$2
  if compare "$name" "$out/$name.odb" || ! grep -q "$expected" "$out/$name.log"; then
    tail -5 "$out/$name.log"
    echo "comparison did not reject $name"
    result=1
  else
    grep "^DIFF\|^ERROR" "$out/$name.log"
    echo "comparison rejected $name"
  fi
}
check_rejected sram_moved "^DIFF SRAM u_cancel0.u_coef_ram0[^ ]*: base at"
check_rejected pin_moved "^DIFF pin tx_sym\[0\]: base Metal3"
check_rejected unreadable "^ERROR FINAL_DB: .* is not a readable database"
exit $result
