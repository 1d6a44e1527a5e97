#!/bin/bash
# Copies of the hand-off views that the read-back check must reject: one with the slow-corner
# Liberty file cut off halfway, one without the LEF abstract. The views left alone are links.
set -u
cd "$(dirname "$0")/../.."

views=${1:?usage: tests/cases/handoff_bad.sh VIEWS OUTPUT_DIR}
out=${2:?usage: tests/cases/handoff_bad.sh VIEWS OUTPUT_DIR}
for view in urx_slow.lib urx.lef; do
  if [ ! -s "$views/$view" ]; then
    echo "no $view in $views"
    exit 1
  fi
done
rm -rf "$out"

for name in truncated_liberty missing_abstract; do
  mkdir -p "$out/$name"
  for view in "$views"/*; do
    ln -s "$(realpath "$view")" "$out/$name/"
  done
done

# Liberty file ending in the middle of the cell
lib="$views/urx_slow.lib"
rm "$out/truncated_liberty/urx_slow.lib"
head -c $(($(stat -c %s "$lib") / 2)) "$lib" > "$out/truncated_liberty/urx_slow.lib"

rm "$out/missing_abstract/urx.lef"
