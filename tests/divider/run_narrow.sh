#!/usr/bin/env bash
# The check must reject a divider whose partial remainder keeps only N bits, as a plain restoring
# divider without the extra bit would.
set -uo pipefail
build=${DIVIDER_BUILD:-build/divider}
mkdir -p "$build"
narrow=$build/vsb_divider_narrow.v
sed -e 's/assign shifted = {partial, shifter\[WIDTH\]};/assign shifted = {1'"'"'b0, partial[WIDTH-2:0], shifter[WIDTH]};/' \
  rtl/vsb_divider.v > "$narrow"
if cmp -s rtl/vsb_divider.v "$narrow"; then
  echo "FAIL: the narrow divider could not be made"
  exit 1
fi
if DIVIDER_BUILD=$build/narrow bash "$(dirname "$0")/run.sh" "$narrow" > "$build/narrow.txt" 2>&1; then
  echo "FAIL: the divider check passed a divider with an N-bit partial remainder"
  exit 1
fi
grep -m 3 "expected\|missed" "$build/narrow.txt"
echo "PASS: the divider check rejects a divider with an N-bit partial remainder"
