#!/usr/bin/env bash
# The four-state check must report the output of a control register whose reset was removed. Two
# copies of the RTL are made, one with the pixel counters behind emu_pix_de left without reset and
# one with the asynchronous clear of the AXI request valids removed. Exits 0 only when each copy
# fails on its own signal.
set -uo pipefail
build=${FOUR_STATE_BUILD:-build/fourstate/four_state}
here=$(dirname "$0")
status=0

plant() {
  local name=$1
  local file=$2
  local pattern=$3
  local signal=$4
  local copy=$build/bad_$name/rtl
  rm -rf "$build/bad_$name"
  mkdir -p "$copy"
  cp -r rtl/. "$copy/"
  perl -0pi -e "$pattern" "$copy/$file"
  if cmp -s "rtl/$file" "$copy/$file"; then
    echo "FAIL: $name could not be planted in $file"
    status=1
    return
  fi
  FOUR_STATE_BUILD=$build/bad_$name bash "$here/run.sh" "$copy" > "$build/bad_$name/check.txt" 2>&1
  local result=$?
  if [ "$result" -ne 0 ] && grep -q "^FOUR STATE FAIL: $signal unknown" "$build/bad_$name/check.txt"; then
    grep -m 1 "^FOUR STATE FAIL: $signal unknown" "$build/bad_$name/check.txt"
    echo "PASS: the check finds $signal unknown with $name"
  else
    tail -n 5 "$build/bad_$name/check.txt"
    echo "FAIL: the check did not report $signal with $name"
    status=1
  fi
}

# PIXEL COUNTERS WITHOUT RESET
plant pixel_counters vsb_pixel_out.v \
  's/if \(!rst_n\) begin\n\s*h_count <= 15.d0;\n\s*v_count <= 15.d0;\n\s*end else if \(line_end\)/if (line_end)/' \
  emu_pix_de

# AXI VALIDS WITHOUT THE ASYNCHRONOUS CLEAR
plant valid_clear vsb_axi_skid.v \
  's/always \@\(posedge fab_clk or negedge sys_rst_n\) begin\n\s*if \(!sys_rst_n\)\n\s*out_valid <= 1.b0;\n\s*else if/always \@(posedge fab_clk) begin\n    if/' \
  axi_arvalid

exit "$status"
