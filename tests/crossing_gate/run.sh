#!/usr/bin/env bash
# Usage: run.sh [RTL_FOLDER] [+seed=N] [+phases=N] [+overlaps=N]. Runs the crossing gate pair check on
# the RTL in RTL_FOLDER (default rtl) and exits nonzero unless it prints CROSSING GATE PASS.
set -uo pipefail
rtl=${1:-rtl}
shift || true
build=${CROSSING_GATE_BUILD:-build/crossing_gate}
here=$(dirname "$0")
mkdir -p "$build"

# SOURCES
sources=()
for file in vsb_sync.v vsb_rst_sync.v vsb_xreset.v vsb_crossing_gate.v; do
  if [ ! -f "$rtl/$file" ]; then
    echo "CROSSING GATE FAIL: missing $rtl/$file"
    exit 1
  fi
  sources+=("$rtl/$file")
done

# BUILD
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --top-module crossing_gate_tb --Mdir "$build/obj" "$here/crossing_gate_tb.sv" "${sources[@]}" \
    > "$build/compile.log" 2>&1; then
  tail -n 20 "$build/compile.log"
  echo "CROSSING GATE FAIL: compile error, log in $build/compile.log"
  exit 1
fi

# RUN
# Flops start at random values in one run and at all ones in the other.
status=0
for start in 2 1; do
  log=$build/run_start$start.log
  timeout 900 "$build/obj/Vcrossing_gate_tb" +verilator+rand+reset+$start +verilator+seed+7 "$@" > "$log" 2>&1
  code=$?
  echo "Flops starting at $([ $start -eq 2 ] && echo random values || echo all ones):"
  tail -n 40 "$log"
  if [ "$code" -ne 0 ] || ! grep -q "^CROSSING GATE PASS" "$log"; then
    grep -q "^CROSSING GATE FAIL" "$log" || echo "CROSSING GATE FAIL: the run ended without a verdict (exit $code)"
    status=1
  fi
done
exit $status
