#!/usr/bin/env bash
set -uo pipefail

views=${VIEWS:-build/quartz_vsb/views}
odb=${DB:-build/quartz_vsb/7_final.odb}
work=${WORK:-build/tests/views_check_bad}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"

for file in "$views/quartz_vsb.lef" "$views/quartz_vsb_func_tt.lib" "$odb"; do
  if [ ! -s "$file" ]; then
    echo "FAIL: no $file to spoil"
    exit 1
  fi
done

# Each case spoils one view in a copy of the folder. The large views are linked, not copied, and
# only the spoiled file is written anew.
spoil() {
  local name=$1
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name"
  for file in "$views"/*; do
    ln "$file" "$work/$name/" 2>/dev/null || cp "$file" "$work/$name/"
  done
}
rewrite() {
  local file=$1
  shift
  "$python" - "$file" "$@" <<'PY'
import os, re, sys
path, pattern, replacement = sys.argv[1:4]
with open(path) as handle:
    text = handle.read()
text, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
if count != 1:
    sys.exit(f"pattern not found in {path}: {pattern}")
os.unlink(path)
with open(path, "w") as handle:
    handle.write(text)
PY
}

# BAD INPUTS
# A port dropped from the TT Liberty in func.
spoil liberty_dropped
rewrite "$work/liberty_dropped/quartz_vsb_func_tt.lib" '\n    pin\("emu_rb_valid"\) \{.*?\n    \}\n' '\n' || exit 1

# An input turned into an output in the FF Liberty in shift.
spoil liberty_flipped
rewrite "$work/liberty_flipped/quartz_vsb_shift_ff.lib" '(pin\("axi_wready"\) \{\s*direction : )input;' '\1output;' || exit 1

# vid_valid moved from the west edge to the east edge of the abstract.
spoil lef_moved
rewrite "$work/lef_moved/quartz_vsb.lef" \
  '(PIN vid_valid\n.*?RECT\s+)0 ([\d.]+) ([\d.]+) ([\d.]+) ;' '\g<1>256.848 \2 257.04 \4 ;' || exit 1

# An M7 obstruction across reserved track 3 (x 0.592 um).
spoil lef_track
rewrite "$work/lef_track/quartz_vsb.lef" '(\n    LAYER M7 ;\n)' '\1     RECT  0.56 80 0.62 81 ;\n' || exit 1

# A line of the abstract that no LEF statement matches.
spoil lef_unparsed
rewrite "$work/lef_unparsed/quartz_vsb.lef" '(\n  PIN VDD\n)' '\n  SPACING 0.2 ;\1' || exit 1

# func constraints that lean on a file outside the views again.
spoil sdc_outside
rewrite "$work/sdc_outside/quartz_vsb_func.sdc" '(\n# AXI4 MANAGER\n)' '\nsource /opt/signoff/sdc.tcl\n\1' || exit 1

# The shift constraints missing from the folder.
spoil sdc_missing
rm "$work/sdc_missing/quartz_vsb_shift.sdc"

# CHECKS
failed=0
expect() {
  local name=$1
  local pattern=$2
  "$python" tests/views_check.py "$work/$name" "$odb" > "$work/$name.log" 2>&1
  local status=$?
  grep -E "^VIEWS (CHECK )?FAIL" "$work/$name.log"
  if [ "$status" -ne 1 ] || ! grep -qE "$pattern" "$work/$name.log" ||
     ! grep -q "^VIEWS CHECK FAIL" "$work/$name.log"; then
    echo "FAIL: the views check missed $name (exit $status)"
    failed=1
  fi
}
expect liberty_dropped "func_tt.lib pins lacks 1 ports of the netlist: emu_rb_valid"
expect liberty_flipped "shift_ff.lib pins has the direction flipped on 1 ports of the netlist: axi_wready"
expect lef_moved "1 signal pins not on the layout's edge and layer: vid_valid .*'E'.* against .*'W'"
expect lef_track "TRACKS: blocked at x 0\.592"
expect lef_unparsed "quartz_vsb.lef:[0-9]+: unparsed line: SPACING 0.2 ;"
expect sdc_outside "quartz_vsb_func.sdc:[0-9]+: reaches outside the file: source /opt/signoff/sdc.tcl"
expect sdc_missing "lacks quartz_vsb_shift.sdc"
if [ "$failed" -eq 0 ]; then
  echo "PASS: the views check rejects a dropped and a flipped Liberty port, a moved LEF pin, a blocked reserved track, an unparsed LEF line, constraints that source an outside file and a missing view"
fi
exit $failed
