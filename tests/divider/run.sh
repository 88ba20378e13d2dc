#!/usr/bin/env bash
# Usage: run.sh [RTL_FILE]. Builds the divider at widths 4, 6 and 16 and checks each.
set -euo pipefail
rtl=${1:-rtl/vsb_divider.v}
build=${DIVIDER_BUILD:-build/divider}
here=$(dirname "$0")
status=0
for width in 4 6 16; do
  folder=$build/width$width
  rm -rf "$folder"
  mkdir -p "$folder"
  verilator --cc --exe --build -O2 -Wno-fatal -GWIDTH=$width -CFLAGS "-O2 -DWIDTH=$width" \
    --top-module vsb_divider -Mdir "$folder" "$rtl" "$here/divider_check.cpp" > "$build.log" 2>&1 \
    || { tail -n 20 "$build.log"; echo "DIVIDER CHECK FAILED: width $width does not build"; exit 1; }
  "$folder/Vvsb_divider" || status=1
done
if [ "$status" -ne 0 ]; then
  echo "DIVIDER CHECK FAILED"
  exit 1
fi
echo "DIVIDER CHECK PASSED"
