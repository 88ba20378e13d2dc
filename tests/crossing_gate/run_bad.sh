#!/usr/bin/env bash
# The crossing gate check must fail on a gate that opens on any answer that matches its toggle,
# also one to a toggle made before its last clear.
set -uo pipefail
here=$(dirname "$0")
build=${CROSSING_GATE_BUILD:-build/crossing_gate}
bad=$build/bad_rtl
rm -rf "$bad"
mkdir -p "$bad"
cp rtl/vsb_sync.v rtl/vsb_rst_sync.v rtl/vsb_xreset.v "$bad/"
sed 's/open <= ~clear & ~owed & answered;/open <= ~clear \& answered;/' rtl/vsb_crossing_gate.v \
  > "$bad/vsb_crossing_gate.v"
if cmp -s rtl/vsb_crossing_gate.v "$bad/vsb_crossing_gate.v"; then
  echo "CROSSING GATE BAD FAIL: the opening rule was not found in rtl/vsb_crossing_gate.v"
  exit 1
fi
CROSSING_GATE_BUILD=$build/bad bash "$here/run.sh" "$bad" > "$build/bad.log" 2>&1
status=$?
grep "^CROSSING GATE" "$build/bad.log" | tail -n 2
if [ $status -eq 0 ]; then
  echo "CROSSING GATE BAD FAIL: the check passed a gate that opens on a stale answer"
  exit 1
fi
if ! grep -q "^CROSSING GATE FAIL" "$build/bad.log"; then
  echo "CROSSING GATE BAD FAIL: the check failed without a verdict"
  exit 1
fi
echo "CROSSING GATE BAD PASS: the gate that opens on a stale answer failed"
