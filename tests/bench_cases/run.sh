#!/usr/bin/env bash
# Usage: run.sh [CONFIG] [RUN ...]. Builds the top-level bench with Verilator and runs every
# [[extra_bench]] run of CONFIG (default signoff/quartz_vsb.toml), or the named runs, each given as
# its plusargs in one word ("+test=NAME+seed=N" is split at each "+"). Exits nonzero unless every
# run ends with BENCH PASS.
set -uo pipefail
config=${1:-signoff/quartz_vsb.toml}
shift || true
build=${BENCH_CASES_BUILD:-build/bench_cases}
here=$(dirname "$0")
platform=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
mkdir -p "$build"

# RUNS
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c '
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for bench in config.get("extra_bench", []):
    if bench.get("top") != "quartz_vsb_tb":
        sys.exit("extra bench " + bench.get("top", "?") + " is not the top-level bench")
    for plusargs in bench["plusargs"]:
        print("".join(plusargs.split()))
' "$config")
  if [ "${PIPESTATUS[0]:-0}" -ne 0 ] || [ "${#runs[@]}" -eq 0 ]; then
    echo "BENCH CASES FAIL: no extra bench runs read from $config"
    exit 1
  fi
fi

# MODELS
# The platform's fakeram ORs a write into the old word, so its write is made a plain one, as in
# the sign-off bench.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$platform/verilog/fakeram_256x128.v" > "$build/fakeram_256x128.v"
if grep -q "| (mem" "$build/fakeram_256x128.v" || ! grep -q "^module fakeram_256x128" "$build/fakeram_256x128.v"; then
  echo "BENCH CASES FAIL: the fakeram model could not be corrected"
  exit 1
fi

# BUILD
sources=$(jq -r '(.files + .bench.files)[]' design.json) || { echo "BENCH CASES FAIL: design.json unread"; exit 1; }
# The build is kept while the hash of its sources and command stays the same.
hash=$({ cat "$build/fakeram_256x128.v" rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_64x64.v "$here/icg.v" \
  $sources; sed -n '/^# BUILD/,/^# RUN$/p' "$0"; } | sha256sum | cut -c1-64)
if [ -x "$build/obj/bench" ] && [ "$(cat "$build/obj/sources.sha256" 2>/dev/null)" = "$hash" ]; then
  echo "bench up to date"
elif ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$build/obj" --cc --main --exe --prefix Vbench \
    --top-module quartz_vsb_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -Itb -Irtl "$build/fakeram_256x128.v" rtl/models/fakeregfile_128x64.v \
    rtl/models/fakeregfile_64x64.v "$here/icg.v" $sources > "$build/build.log" 2>&1 \
  || ! make -s -C "$build/obj" -f Vbench.mk -j "${BENCH_CASES_JOBS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
    >> "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "BENCH CASES FAIL: the bench did not build, log in $build/build.log"
  exit 1
else
  echo "$hash" > "$build/obj/sources.sha256"
fi

# RUN
period=$(jq -r '.clocks[0].period_ns' design.json)
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/+/,/g')
  log=$build/$name.log
  read -ra plusargs <<< "$(echo "$run" | sed -e 's/+/ +/g')"
  timeout 300 "$build/obj/bench" +verilator+seed+1 "${plusargs[@]}" +period_ns="$period" > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^%Error\|Assertion failed" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    grep -m 5 "ERROR\|BENCH FAIL\|%Error" "$log"
    echo "FAIL $name: exit $status, log in $log"
  fi
done
echo "$passed passed, $failed failed"
if [ $failed -gt 0 ]; then
  echo "BENCH CASES FAIL"
  exit 1
fi
echo "BENCH CASES PASS"
