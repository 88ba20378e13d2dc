#!/usr/bin/env bash
set -uo pipefail

work=${WORK:-build/tests/reserved_tracks_bad}
tech_lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
mkdir -p "$work"

# ABSTRACTS
# A 20 x 10 um block with a supply pin on track 1 and one M7 obstruction, either on track 4,
# between reserved tracks, or across reserved track 3 at x 0.208 um.
abstract() {
  cat > "$work/$1.lef" <<LEF
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO track_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN track_block 0 0 ;
  SIZE 20.000 BY 10.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 0.064 0.000 0.096 10.000 ;
    END
  END VDD
  OBS
    LAYER M7 ;
      RECT $2 2.000 $3 3.000 ;
  END
END track_block
END LIBRARY
LEF
}
abstract clear 0.256 0.288
abstract blocked 0.180 0.236

# LAYOUT
# The same block streamed, with an M7 wire across reserved track 6 at x 0.400 um.
cat > "$work/layout.py" <<PY
import pya
layout = pya.Layout()
layout.dbu = 0.00025
top = layout.create_cell("track_block")
top.shapes(layout.layer(100, 0)).insert(pya.DBox(0, 0, 20, 10))
top.shapes(layout.layer(70, 0)).insert(pya.DBox(0.064, 0, 0.096, 10))
top.shapes(layout.layer(70, 0)).insert(pya.DBox(0.380, 4, 0.420, 6))
layout.write("$work/blocked.gds")
PY
klayout -zz -r "$work/layout.py" || exit 1

# CHECKS
check() {
  klayout -zz -r flow/reserved_tracks.py -rd layout_file="$work/$1" -rd lef_tech="$tech_lef" > "$work/$1.log" 2>&1
  local status=$?
  grep "TRACKS:" "$work/$1.log"
  return $status
}
failed=0
if ! check clear.lef; then
  echo "FAIL: the track check rejects an abstract that keeps every reserved track clear"
  failed=1
fi
for bad in blocked.lef blocked.gds; do
  check $bad
  status=$?
  if [ "$status" -ne 1 ] || ! grep -q "TRACKS: .* [0-9]* reserved M7 tracks, [1-9][0-9]* blocked" "$work/$bad.log" ||
     ! grep -q "TRACKS: blocked at x 0\.\(208\|400\)" "$work/$bad.log"; then
    echo "FAIL: the track check accepted $bad with a reserved track blocked (exit $status)"
    failed=1
  fi
done
if [ "$failed" -eq 0 ]; then
  echo "PASS: the track check rejects a blocked reserved M7 track in an abstract and in a layout"
fi
exit $failed
