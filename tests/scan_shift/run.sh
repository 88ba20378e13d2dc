#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/quartz_vsb/7_final.v}
work=${WORK:-build/scan_shift}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
time_limit=${TIME_LIMIT:-900}
mkdir -p "$work"

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool is not installed"
done
[ -f "$design" ] || fail "no netlist or database at $design"
[ -d "$stdcell" ] || fail "no standard-cell models in $stdcell"

# NETLIST
netlist=$design
if [[ $design == *.odb ]]; then
  netlist=$work/netlist.v
  cat > "$work/write_netlist.tcl" <<TCL
read_db $design
write_verilog $netlist
TCL
  openroad -exit -no_init -no_splash -threads 2 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "could not write a netlist from $design (see $work/write_netlist.log)"
fi

# CHAIN PORTS
port_width() {
  sed -n "s/^ *$1 *\[\([0-9]*\):0\] *$2 *;.*/\1/p" "$netlist" | head -n 1
}
in_msb=$(port_width input scan_in)
out_msb=$(port_width output scan_out)
[ -n "$in_msb" ] && [ -n "$out_msb" ] || fail "no scan_in or scan_out bus in $netlist"
[ "$in_msb" = "$out_msb" ] || fail "scan_in has $((in_msb + 1)) bits but scan_out has $((out_msb + 1))"
chains=$((in_msb + 1))

# Each chain's length is searched up to a quarter past the scan flops per chain, which covers any
# chain that could pass the balance check.
flops=$(grep -cE '^ *(SDFH|DFFASRHQN)x[0-9]+_ASAP7' "$netlist")
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"
limit=$((5 * flops / (4 * chains) + 16))

# CELL MODELS
# The platform's combinational models are RVT only, so each threshold voltage in the netlist gets a
# renamed copy, without the timing checks, which only slow the simulation.
models=$work/cells.v
: > "$models"
for tag in $(grep -oE '_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
  for file in "$stdcell"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_*.v "$stdcell/empty.v"; do
    sed -e '/^primitive/,/^endprimitive/d' -e '/\/\/ Timing/,/endspecify/d' \
      -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" "$file" >> "$models"
  done
done

# Flops, latches and clock gates are modelled here, because the platform's sequential primitives
# take most of the run time. Every flop and latch output changes 100 ps after its clock edge, when
# the zero-delay clock tree has settled. The result then does not rest on the simulator's order of
# events where the next flop on a chain sits behind more clock buffers than the one before it.
sequential_model() {
  case $1 in
    SDFH*) cat <<VERILOG
module $1 (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK)
    QN <= #0.1 ~(SE ? SI : D);
endmodule
VERILOG
    ;;
    DFFHQN*) cat <<VERILOG
module $1 (output reg QN, input D, CLK);
  always @(posedge CLK)
    QN <= #0.1 ~D;
endmodule
VERILOG
    ;;
    DFFASRHQN*) cat <<VERILOG
module $1 (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    QN <= #0.1 !RESETN ? 1'b1 : !SETN ? 1'b0 : ~D;
endmodule
VERILOG
    ;;
    DLL*) cat <<VERILOG
module $1 (output reg Q, input D, CLK);
  always @(D or CLK)
    if (!CLK)
      Q <= #0.1 D;
endmodule
VERILOG
    ;;
    DHL*) cat <<VERILOG
module $1 (output reg Q, input D, CLK);
  always @(D or CLK)
    if (CLK)
      Q <= #0.1 D;
endmodule
VERILOG
    ;;
    ICG*) cat <<VERILOG
module $1 (output GCLK, input ENA, SE, CLK);
  reg enable;
  always @(ENA or SE or CLK)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
VERILOG
    ;;
  esac
}
for cell in $(grep -oE '^ *(SDFH|DFFHQN|DFFASRHQN|DLL|DHL|ICG)x[0-9a-zDC]+_ASAP7_75t_[A-Z]+ ' "$netlist" | sort -u); do
  sequential_model "$cell" >> "$models"
done

# No chain passes through the SRAMs. The 256x128 macro is left empty because the platform's model
# corrupts and reports its contents on every unknown address, which shifting causes in every cycle.
cat > "$work/macros.v" <<'VERILOG'
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule
VERILOG

# SIMULATION
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  -P scan_shift_tb.CHAINS="$chains" -P scan_shift_tb.LIMIT="$limit" -P scan_shift_tb.FLOPS="$flops" \
  tests/scan_shift/scan_shift_tb.v "$models" "$work/macros.v" rtl/models/fakeregfile_*.v "$netlist" \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compile error (see $work/compile.log)"; }
echo "simulating $netlist: $chains chains, $flops scan flops, lengths searched up to $limit"
timeout "$time_limit" vvp -n "$work/scan_shift.vvp" > "$work/simulation.log" 2>&1
status=$?
grep "^SCAN SHIFT" "$work/simulation.log"
[ "$status" -ne 124 ] || fail "simulation timed out after $time_limit s"
[ "$status" -eq 0 ] || fail "simulation exited with $status (see $work/simulation.log)"
grep -q "^SCAN SHIFT FAIL" "$work/simulation.log" && exit 1
grep -q "^SCAN SHIFT PASS" "$work/simulation.log" || fail "no result in $work/simulation.log"
