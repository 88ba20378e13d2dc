#!/usr/bin/env bash
# Usage: run.sh [RTL_FOLDER] [+window_us=N]. Runs the four-state reset check on the RTL in
# RTL_FOLDER (default rtl) and exits nonzero unless it prints FOUR STATE PASS.
set -uo pipefail
rtl=${1:-rtl}
shift || true
build=${FOUR_STATE_BUILD:-build/fourstate/four_state}
here=$(dirname "$0")
platform=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
mkdir -p "$build"

# SOURCES
sources=()
for file in $(jq -r '.files[]' design.json); do
  path=$rtl/${file#rtl/}
  if [ ! -f "$path" ]; then
    echo "FOUR STATE FAIL: missing $path"
    exit 1
  fi
  sources+=("$path")
done
for model in "$rtl/models/fakeregfile_128x64.v" "$rtl/models/fakeregfile_64x64.v" \
    "$platform/verilog/fakeram_256x128.v" "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  if [ ! -f "$model" ]; then
    echo "FOUR STATE FAIL: missing $model"
    exit 1
  fi
done

# MODELS
# The platform's fakeram ORs a write into the old word, which would keep every unwritten bit X.
# The sign-off bench takes it with a plain write, and so does this run. Its specify block has an
# edge path that Icarus cannot parse and carries no delay, so it is dropped.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  -e '/^ *specify/,/^ *endspecify/d' \
  "$platform/verilog/fakeram_256x128.v" > "$build/fakeram_256x128.v"
if grep -q "| (mem" "$build/fakeram_256x128.v"; then
  echo "FOUR STATE FAIL: the fakeram write could not be corrected"
  exit 1
fi

# Only the clock gate is taken from the cell library, whose other cells Icarus does not read.
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  echo '`timescale 1ns/1ps'
  awk '/^primitive altos_latch / { keep = 1 } keep { print } keep && /^endprimitive/ { exit }' "$cells"
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$cells"
} > "$build/icg.v"
if ! grep -q "^module ICGx1_ASAP7_75t_R" "$build/icg.v"; then
  echo "FOUR STATE FAIL: no ICGx1_ASAP7_75t_R in $cells"
  exit 1
fi

# BUILD AND RUN
if ! iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb "$here/four_state_tb.sv" "${sources[@]}" \
    "$rtl/models/fakeregfile_128x64.v" "$rtl/models/fakeregfile_64x64.v" "$build/fakeram_256x128.v" \
    "$build/icg.v" > "$build/compile.log" 2>&1; then
  tail -n 20 "$build/compile.log"
  echo "FOUR STATE FAIL: compile error, log in $build/compile.log"
  exit 1
fi

timeout 600 vvp -n "$build/four_state.vvp" "$@" > "$build/run.log" 2>&1
status=$?
grep -v "^warning: ce_in=1" "$build/run.log" | tail -n 15
if [ "$status" -ne 0 ] || ! grep -q "^FOUR STATE PASS" "$build/run.log" || grep -q "^FOUR STATE FAIL" "$build/run.log"; then
  grep -q "^FOUR STATE FAIL" "$build/run.log" || echo "FOUR STATE FAIL: the run ended without a verdict (exit $status)"
  exit 1
fi
