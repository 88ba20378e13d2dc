#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/quartz_vsb/7_final.v}
listing=${LISTING:-$(dirname "$design")/4_scan_chains.txt}
chain=${CHAIN:-5}
work=build/scan_shift/broken
mkdir -p "$work"

setup_fail() {
  echo "FAIL: $1"
  exit 1
}

[ -f "$design" ] || setup_fail "no netlist or database at $design"
[ -f "$listing" ] || setup_fail "no chain listing at $listing"

# NETLIST
netlist=$design
if [[ $design == *.odb ]]; then
  netlist=$work/netlist.v
  printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
  openroad -exit -no_init -no_splash -threads 2 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || setup_fail "could not write a netlist from $design"
fi

# SI connections of named instances, read and rewritten in the netlist text. Names and nets go
# through the environment because awk would take the backslash of an escaped name as an escape.
shift_input() {
  NAME=$1 awk '
    $2 == ENVIRON["NAME"] || $2 == "\\" ENVIRON["NAME"] { inside = 1 }
    inside && (start = index($0, ".SI(")) {
      rest = substr($0, start + 4)
      print substr(rest, 1, index(rest, ")") - 1)
      exit
    }
    inside && /;/ { inside = 0 }
  ' "$2"
}
rewire() {
  NAME=$1 NET=$2 awk '
    $2 == ENVIRON["NAME"] || $2 == "\\" ENVIRON["NAME"] { inside = 1 }
    inside && (start = index($0, ".SI(")) {
      rest = substr($0, start + 4)
      $0 = substr($0, 1, start + 3) ENVIRON["NET"] substr(rest, index(rest, ")"))
      inside = 0
    }
    inside && /;/ { inside = 0 }
    { print }
  ' "$3" > "$3.next" && mv "$3.next" "$3"
}

# BAD INPUTS
# The chain listing only picks the flops to break, from the middle of the chain on: three in a row
# with their own SI pins (a flop behind a scan mux has none, and a lockup latch may sit between two).
# One copy ties the first one's SI low. Another swaps the first and third SI connections, so the
# chain skips two flops, which then shift in a loop of their own.
entries=$(awk -v chain="$chain" '
  $1 == "chain" { inside = ($2 == chain); next }
  inside { print $1 }
' "$listing")
count=$(wc -l <<< "$entries")
first=""
mapfile -t window < <(tail -n +$((count / 2)) <<< "$entries")
for ((index = 0; index + 2 < ${#window[@]}; index++)); do
  nets=()
  for name in "${window[@]:index:3}"; do
    [ "$name" = lockup ] && break
    net=$(shift_input "$name" "$netlist")
    [ -n "$net" ] || break
    nets+=("$net")
  done
  if [ "${#nets[@]}" -eq 3 ]; then
    first=${window[index]}
    third=${window[index + 2]}
    break
  fi
done
[ -n "$first" ] || setup_fail "no three flops in a row with SI pins in the second half of chain $chain"

cp "$netlist" "$work/tied.v"
rewire "$first" "1'b0" "$work/tied.v"
cp "$netlist" "$work/skipped.v"
rewire "$first" "${nets[2]}" "$work/skipped.v"
rewire "$third" "${nets[0]}" "$work/skipped.v"
cmp -s "$netlist" "$work/tied.v" && setup_fail "could not tie the SI of $first"
cmp -s "$netlist" "$work/skipped.v" && setup_fail "could not swap the SI of $first and $third"
echo "chain $chain: SI of $first tied low in tied.v, SI of $first and $third swapped in skipped.v"

# CHECKS
WORK=$work/tied bash tests/scan_shift/run.sh "$work/tied.v" > "$work/tied.log" 2>&1 &
tied_pid=$!
WORK=$work/skipped bash tests/scan_shift/run.sh "$work/skipped.v" > "$work/skipped.log" 2>&1
skipped_status=$?
wait "$tied_pid"
tied_status=$?

verdict=0
cat "$work/tied.log"
others=$(grep "^SCAN SHIFT: chain" "$work/tied.log" | grep -v "^SCAN SHIFT: chain $chain " | grep -c " fail")
if [ "$tied_status" -ne 0 ] && [ "$others" -eq 0 ] \
    && grep -q "^SCAN SHIFT: chain $chain fail: no delay up to" "$work/tied.log" \
    && grep -q "^SCAN SHIFT FAIL: 1 of 16 chains" "$work/tied.log"; then
  echo "PASS: the scan shift check rejects chain $chain with one SI tied low"
else
  echo "FAIL: the scan shift check did not reject chain $chain alone with one SI tied low (exit $tied_status)"
  verdict=1
fi

cat "$work/skipped.log"
flops=$(sed -n 's/.*, \([0-9]*\) scan flops,.*/\1/p' "$work/skipped.log")
if [ "$skipped_status" -ne 0 ] && [ -n "$flops" ] \
    && grep -q "^SCAN SHIFT FAIL: the chains hold $((flops - 2)) flops, the netlist has $flops" "$work/skipped.log"; then
  echo "PASS: the scan shift check rejects chain $chain skipping two flops"
else
  echo "FAIL: the scan shift check did not find the two flops missing from chain $chain (exit $skipped_status)"
  verdict=1
fi
exit "$verdict"
