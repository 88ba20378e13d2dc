#!/usr/bin/env bash
# Usage: run_stops.sh [RTL_FOLDER] [+seed=N] [+stop_overlaps=N]. Runs the crossing gate pair check with
# overlapping resets and clock stops at random times, which can fall inside the exchange after a
# reset, and exits nonzero unless it prints CROSSING GATE PASS.
here=$(dirname "$0")
rtl=${1:-rtl}
shift || true
exec "$here/run.sh" "$rtl" +phases=0 +overlaps=0 +stop_overlaps=150 "$@"
