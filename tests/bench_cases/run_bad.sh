#!/usr/bin/env bash
# The bench-case runner must fail on a run that the bench does not know and on a configuration
# without extra bench runs.
set -uo pipefail
here=$(dirname "$0")
build=${BENCH_CASES_BUILD:-build/bench_cases}
mkdir -p "$build"
status=0

if bash "$here/run.sh" signoff/quartz_vsb.toml +test=no_such_run > "$build/bad_run.log" 2>&1; then
  echo "BENCH CASES BAD FAIL: an unknown run passed"
  status=1
elif ! grep -q "^FAIL test=no_such_run" "$build/bad_run.log"; then
  echo "BENCH CASES BAD FAIL: the unknown run failed for another reason"
  tail -n 5 "$build/bad_run.log"
  status=1
fi

grep -v "extra_bench\|^plusargs\|^top\|^files\|^timescale\|^         \"tb" signoff/quartz_vsb.toml > "$build/no_cases.toml"
if bash "$here/run.sh" "$build/no_cases.toml" > "$build/bad_config.log" 2>&1; then
  echo "BENCH CASES BAD FAIL: a configuration without extra bench runs passed"
  status=1
elif ! grep -q "no extra bench runs" "$build/bad_config.log"; then
  echo "BENCH CASES BAD FAIL: the configuration without runs failed for another reason"
  tail -n 5 "$build/bad_config.log"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "BENCH CASES BAD PASS: both bad inputs failed"
fi
exit $status
