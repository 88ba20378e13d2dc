#!/usr/bin/env bash
set -uo pipefail

work=${WORK:-build/tests/own_checks_bad}
mkdir -p "$work"

# BAD INPUT
# A database that does not exist, so that no check can run.
DB=$work/missing.odb SPEF=$work/missing.spef LOGS=$work bash tests/own_checks.sh > "$work/summary.log" 2>&1
status=$?
cat "$work/summary.log"
if [ "$status" -ne 0 ] && [ "$(grep -c "^FAIL .*cannot read $work/missing" "$work/summary.log")" -eq 11 ] &&
   ! grep -q "^PASS" "$work/summary.log"; then
  echo "PASS: the runner fails every check that cannot read its database"
  exit 0
fi
echo "FAIL: the runner passed or skipped a check without its database (exit $status)"
exit 1
