#!/usr/bin/env bash
set -uo pipefail

config=signoff/quartz_vsb.toml
results=${RESULTS:-build/quartz_vsb}
placed=$results/4_place.odb
floorplan=$results/2_floorplan.odb
logs=build/ci
function_checks=lock,design,bench,coverage,mutants
rm -rf "$logs"
mkdir -p "$logs"

passed=0
failed=0
failures=()

# Each step runs under a time limit with its output in build/ci/NAME.log. A step that times out
# or cannot start counts as failed.
run_step() {
  local name=$1
  local limit=$2
  shift 2
  local start
  start=$(date +%s)
  echo "== $name: $*"
  timeout --kill-after=30 "$limit" "$@" > "$logs/$name.log" 2>&1
  local status=$?
  tail -n 12 "$logs/$name.log"
  local seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    if [ "$status" -eq 124 ]; then
      echo "FAIL $name: timed out after $limit s"
    else
      echo "FAIL $name: exit $status after $seconds s, log in $logs/$name.log"
    fi
  fi
}

# FUNCTION AND FLOW
# The mutants take about as long as the flow, so the function checks and the flow run side by
# side, and the function step is collected once the flow has ended.
run_step function 2400 signoff run "$config" --only "$function_checks" --out "$logs/signoff_function" \
  > "$logs/function.step" 2>&1 &
function_pid=$!
run_step flow 1500 make ci-flow
wait "$function_pid"
cat "$logs/function.step"
if grep -q "^PASS function" "$logs/function.step"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=("function")
fi

# CONSTRAINTS ON THE PLACED DATABASE
run_step early 900 signoff run "$config" --early "$placed" --out "$logs/signoff_early"

# FLOORPLAN AND SCAN TARGETS
run_step floorplan 300 env PLACED="$placed" FLOORPLAN="$floorplan" \
  openroad -exit -no_init -no_splash tests/floorplan_check.tcl
run_step floorplan_rotated 300 env PLACED="$placed" FLOORPLAN="$floorplan" bash tests/floorplan_check_rotated.sh

# CLOCKED REGISTERS AND TT HOLD
run_step tt_hold_func 600 env DB="$placed" MODE=func openroad -exit -no_init -no_splash tests/tt_hold.tcl
run_step tt_hold_shift 600 env DB="$placed" MODE=shift openroad -exit -no_init -no_splash tests/tt_hold.tcl
run_step tt_hold_scan_en_held 600 env PLACED="$placed" bash tests/tt_hold_scan_en_held.sh

# SCAN CHAINS AND RESET
run_step scan_shift 900 bash tests/scan_shift/run.sh "$placed"
run_step scan_shift_broken 900 bash tests/scan_shift/run_broken.sh "$placed"
run_step scan_chains_bad 600 env DB="$placed" LISTING="$results/4_scan_chains.txt" BRANCHES=0 \
  bash tests/scan_chains_bad.sh
run_step spare_cells_bad 600 env DB="$placed" LISTING="$results/4_spare_cells.txt" bash tests/spare_cells_bad.sh
run_step four_state 600 bash tests/four_state/run.sh
run_step four_state_bad 600 bash tests/four_state/run_bad.sh

# BENCH CASES
# The extra bench runs of the sign-off configuration, which its bench check leaves to coverage and
# mutants.
run_step bench_cases 900 bash tests/bench_cases/run.sh
run_step bench_cases_bad 900 bash tests/bench_cases/run_bad.sh

# OWN SIGN-OFF SCRIPTS ON BAD INPUTS
# The clock tree script's bad input needs the tree database, so it runs with make signoff alone.
run_step hold_share_bad 600 env PLACED="$placed" bash tests/hold_share_bad.sh
run_step cell_shares_slvt_heavy 600 env SOURCE_DB="$results/3_scan.odb" bash tests/cell_shares_slvt_heavy.sh
run_step reserved_tracks_bad 300 bash tests/reserved_tracks_bad.sh
run_step own_checks_bad 300 bash tests/own_checks_bad.sh
run_step scan_enable 300 env DB="$placed" openroad -exit -no_init -no_splash tests/scan_enable.tcl
run_step scan_enable_bad 300 env PLACED="$placed" bash tests/scan_enable_bad.sh

# REFERENCE MODEL SELF-TEST
run_step model_check 300 make model-check

# CROSSING GATE PAIR
# Restarts after resets with a clock stopped, at many phases and clock ratios, and with stops
# inside the exchange. The Murphi model takes the pair through every order of edges and resets.
run_step crossing_gate 900 bash tests/crossing_gate/run.sh
run_step crossing_gate_stops 900 bash tests/crossing_gate/run_stops.sh
run_step crossing_gate_bad 900 bash tests/crossing_gate/run_bad.sh
run_step crossing_gate_model 300 make -C model crossing_gate BUILD="$PWD/build/model"

# DIVIDER AGAINST INTEGER DIVISION
run_step divider 600 bash tests/divider/run.sh
run_step divider_narrow 600 bash tests/divider/run_narrow.sh

# SUMMARY
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed" | tee "$logs/summary.txt"
[ "$failed" -eq 0 ]
