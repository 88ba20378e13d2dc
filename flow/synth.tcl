yosys -import

set design $::env(DESIGN)
set results $::env(RESULTS)
set lib_dir $::env(LIB_DIR)
set corner $::env(SETUP_CORNER)
file mkdir $results/lib $results/reports

# LIBERTY AT THE SETUP CORNER
# ABC reads no compressed Liberty, so the run keeps plain copies under build/.
set cell_libs {}
foreach vt $::env(VT_LIST) {
  foreach group {AO INVBUF OA SIMPLE} {
    set packed [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    set plain $results/lib/[file rootname [file tail $packed]]
    exec gzip -dc $packed > $plain
    lappend cell_libs $plain
  }
  lappend cell_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
}
set flop_vt [string map {VT ""} [lindex $::env(VT_LIST) 0]]
set flop_lib [lindex $cell_libs 4]   ;# the first flavour's SEQ library

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# BLACK BOXES
foreach macro $::env(MACROS) {
  read_liberty -lib $lib_dir/$macro.lib
}
foreach lib $cell_libs {
  read_liberty -lib -ignore_miss_dir $lib
}

# RTL
set slang_args [list --top $design --ignore-assertions]
foreach dir $::env(RTL_INC) {
  lappend slang_args -I $dir
}
foreach macro $::env(MACROS) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# KEPT REGISTERS
# read_slang leaves an RTL keep on the register's wire, and opt_merge folds flops with equal inputs
# unless the flop cell itself is kept. The flops that drive kept wires take the attribute here, so
# that copies of a register made for placement reach the netlist. wreduce still folds equal bits of
# one kept vector, so each copy must be a register of its own.
setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i

# GENERIC SYNTHESIS
# Carries map to a Kogge-Stone prefix tree. The default ripple chain, which ABC does not
# restructure, left the divider's trial subtraction 100 ps short of the core period.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# FLOPS
# Register names are copied onto the flops' output wires before mapping, so that the netlist keeps
# them for equivalence and scan. Every plain flop maps to DFFHQNx1, whose scan twin is SDFHx1.
renames -wire
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# COMBINATIONAL MAPPING
set constr $results/lib/abc.constr
set channel [open $constr w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)_ASAP7_75t_$flop_vt"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

# The default script maps carry and compare chains as they come. SOP balancing (&if -g) ahead
# of the mapper shortens them: the deepest cone fell from 889 to 775 ps for 5% more area.
# Yosys does not put the target into a script of its own, so the script is written here.
set target $::env(SYNTH_DELAY_TARGET_PS)
set script $results/lib/abc.script
set channel [open $script w]
foreach command [list strash "dch -f" "&get -n" "&st" "&syn2" "&if -g -K 6" "&synch2" "&nf -D $target" \
    "&put" "buffer -p" "upsize -D $target" "dnsize -D $target" "stime -p"] {
  puts $channel $command
}
close $channel

set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc -D $target -script $script -constr $constr {*}$abc_libs {*}$dont_use

# CLEAN-UP AND TIES
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flop_vt H -locell TIELOx1_ASAP7_75t_$flop_vt L
insbuf -buf BUFx2_ASAP7_75t_$flop_vt A Y
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $results/1_synth.v

# CELL COUNT
tee -q -o $results/reports/1_synth_stat.txt stat -top $design {*}$abc_libs -liberty $flop_lib
set cells 0
set buffers 0
set ties 0
set flops 0
set slvt 0
set area 0.0
set macro_count 0
set channel [open $results/reports/1_synth_stat.txt r]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(\d+)\s+([0-9.eE+-]+)\s+(\S+)$} $line -> count cell_area cell]} {
    continue
  }
  if {[lsearch -exact $::env(MACROS) $cell] >= 0} {
    incr macro_count $count
    continue
  }
  if {![string match *_ASAP7_75t_* $cell]} {
    continue
  }
  incr cells $count
  set area [expr {$area + $cell_area}]
  if {[string match BUF* $cell]} { incr buffers $count }
  if {[string match TIE* $cell]} { incr ties $count }
  if {[regexp {^(DFF|SDF)} $cell]} { incr flops $count }
  if {[string match *_SL $cell]} { incr slvt $count }
}
close $channel

set report [open $results/reports/1_synth_cells.rpt w]
puts $report [format "%-32s %10d" "standard cells" $cells]
puts $report [format "%-32s %10d" "cells without buffers and ties" [expr {$cells - $buffers - $ties}]]
puts $report [format "%-32s %10d" "buffers" $buffers]
puts $report [format "%-32s %10d" "ties" $ties]
puts $report [format "%-32s %10d" "flops" $flops]
puts $report [format "%-32s %10.1f" "standard cell area (um2)" $area]
puts $report [format "%-32s %10d" "macros" $macro_count]
puts $report [format "%-32s %10.1f" "SLVT share (%)" [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
close $report
puts [exec cat $results/reports/1_synth_cells.rpt]
