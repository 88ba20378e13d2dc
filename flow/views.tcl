set results $::env(RESULTS)
set design $::env(DESIGN)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view $results/7_view_${mode}_[string tolower $corner]
read_db $results/$::env(FINAL).odb
set block [ord::get_db_block]

# LIBERTY OF ONE CORNER
# A view is written in a session that holds its corner alone. With several corners loaded, the
# fast view takes the slow clock-to-output and hides hold misses at the top.
foreach vt [lsort -unique [concat $::env(VT_LIST) $::env(CTS_VT)]] {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
}
foreach macro $::env(MACROS) {
  read_liberty $::env(LIB_DIR)/$macro.lib
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_spef $results/$::env(FINAL).spef

# CONSTRAINTS
# The top drives our inputs with its own cells, so the view leaves out the port drivers of our
# constraints. Counted in, they would add about 25 ps to every arc from an input, clocks included.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/quartz_vsb_$mode.sdc
rename set_driving_cell ""
rename set_driving_cell_sdc set_driving_cell

# TIMING MODEL
write_timing_model -library_name ${design}_${mode}_[string tolower $corner] -cell_name $design $view.lib

# The timing model lists the supply pins as plain inputs, which a top would try to drive. They are
# written as power and ground pins instead.
set supplies {}
foreach port [$block getBTerms] {
  set type [$port getSigType]
  if {$type in {POWER GROUND}} {
    dict set supplies [$port getName] [dict get {POWER primary_power GROUND primary_ground} $type]
  }
}
set file [open $view.lib]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set voltages ""
dict for {name type} $supplies {
  set supply_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $supply_pin text]} {
    error "$view.lib has no pin $name"
  }
  append voltages "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltages" text
set file [open $view.lib w]
puts -nonewline $file $text
close $file
puts "VIEWS: $view.lib with supply pins [dict keys $supplies]"

# CLOCK INSERTION
# The late arrival of each register's and macro's active clock edge, less the source edge at the
# clock port, with the SDC's 5% late derate, as tests/clock_tree.tcl measures it. The port driver
# is left out here as in the timing model.
proc active_edge {pin} {
  set active rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    if {[$edge role] ne "combinational"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

set sinks [sta::all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [get_cells [$inst getName]]
    foreach lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects $cell] -filter "is_clock"] {
      lappend sinks [get_pins -of_objects $cell -filter "lib_pin_name == [get_property $lib_pin name]"]
    }
  }
}
sta::worst_slack_cmd max
set insertion {}
foreach pin $sinks {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    continue
  }
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
  }
  $paths finish
  dict for {clock time} $found {
    dict lappend insertion $clock $time
  }
}

# The timing model's own figures, which a top's tree reads as the block's insertion.
proc tree_paths {text clock} {
  set found {}
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "no pin $clock in the timing model"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  foreach {- type rise} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
      [string range $text $start $end]] {
    dict set found $type $rise
  }
  return $found
}
set file [open $view.lib]
set text [read $file]
close $file

foreach clock [all_clocks] {
  if {![dict exists $insertion [get_name $clock]]} {
    error "[get_name $clock] reaches no register or macro clock pin"
  }
}
set report [open ${view}_insertion.rpt w]
puts $report "$mode at $corner, parasitics from $::env(FINAL).spef, port drivers left out"
puts $report "first, last, mean: late arrival of the active edge with the 5% derate (ps); lib_min, lib_max: the Liberty view's clock tree paths"
puts $report [format "%-10s %6s %8s %8s %8s %8s %10s %10s" clock sinks first last mean spread lib_min lib_max]
set means {}
foreach clock [lsort [dict keys $insertion]] {
  set times [lsort -real [dict get $insertion $clock]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  set model [tree_paths $text $clock]
  if {[dict size $model] != 2} {
    error "$view.lib gives no min and max clock tree path for $clock"
  }
  puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f" $clock [llength $times] \
    [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}] \
    [dict get $model min] [dict get $model max]]
}
if {$mode eq "func"} {
  set lead [expr {[dict get $means fab_clk] - [dict get $means core_clk]}]
  puts $report [format "core_clk and fab_clk: %s must reach its pin %.1f ps before %s to align the means" \
    [expr {$lead >= 0 ? "fab_clk" : "core_clk"}] [expr {abs($lead)}] [expr {$lead >= 0 ? "core_clk" : "fab_clk"}]]
}
puts $report ""
close $report
puts "VIEWS: ${view}_insertion.rpt"

# CONSTRAINTS FOR THE TOP
# One file per mode with every sourced file taken in, and no helper from outside the project. Our
# port delays hang on the register whose clock arrival is nearest the mean of its clock. It is
# chosen here at the setup corner and written by name.
if {$corner eq $::env(SETUP_CORNER)} {
  proc inline_sdc {path} {
    set text ""
    set file [open $path]
    foreach line [split [read -nonewline $file] "\n"] {
      if {[regexp {^\s*source\s+\$constraints/(\S+)\s*$} $line -> child]} {
        append text "\n[inline_sdc [file join [file dirname $path] $child]]"
      } elseif {[regexp {^\s*(set constraints \[file dirname|source\s+/opt/signoff/)} $line]} {
        continue
      } elseif {[regexp {^(\s*set \S+ )\[at_mean_arrival (\S+)\]\s*$} $line -> head clock]} {
        lassign [at_mean_arrival $clock] - - option reference
        if {$option ne "-reference_pin"} {
          error "no reference register for $clock"
        }
        set pin [string map {\[ \\\[ \] \\\]} [get_full_name $reference]]
        append text "# $clock arrives at the register below close to its mean over all its registers.\n"
        append text "$head\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]\n"
        puts "VIEWS: $clock port delays from $pin"
      } else {
        append text $line\n
      }
    }
    close $file
    return $text
  }
  set text "# Constraints of $design in $mode for the top, generated by flow/views.tcl from\n"
  append text "# constraints/quartz_vsb_$mode.sdc and the files that it sources.\n"
  append text [inline_sdc constraints/quartz_vsb_$mode.sdc]
  regsub -all {\n{3,}} $text "\n\n" text
  if {![regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}} \
      $text {# The block's clock trees are built, so every clock is propagated.
\1} text]} {
    error "no clock tree condition in the $mode constraints"
  }
  foreach word {{\msource\s} at_mean_arrival clock_tree_built /opt/signoff} {
    if {[regexp $word $text]} {
      error "the $mode constraints for the top still hold $word"
    }
  }
  set file [open $results/7_view_$mode.sdc w]
  puts -nonewline $file $text
  close $file
  puts "VIEWS: $results/7_view_$mode.sdc"
}

# SCAN PROTOCOL
# Traced through the netlist from each scan_in port to its scan_out, and held to the chain file of
# the layout, which gives the order.
if {$mode eq "func" && $corner eq $::env(SETUP_CORNER)} {
  source flow/scan_chains.tcl
  set rows [check_scan_chains $results/6_eco_scan_chains.txt $::env(SCAN_CHAINS) $::env(SCAN_BALANCE_PCT) 1]

  set lengths [lmap row $rows {lindex $row 3}]
  set file [open $results/7_view_scan_protocol.txt w]
  puts $file "Scan protocol of $design, generated by flow/views.tcl from $::env(FINAL).odb and 6_eco_scan_chains.txt"
  puts $file ""
  puts $file "Port                                 Shift    Capture  Functional"
  puts $file "test_mode                            1        1        0"
  puts $file "scan_en                              1        0        0"
  puts $file "sys_rst_n vid_rst_n emu_rst_n        1        1        from the system"
  puts $file "scan_clk                             clock    clock    unused"
  puts $file "core_clk fab_clk vid_clk emu_clk     unused   unused   clocks"
  puts $file ""
  puts $file "test_mode stays static through a test. The resets are held high (inactive) while shifting"
  puts $file "and in capture, because test_mode takes them past their synchronizers into the synchronous"
  puts $file "resets. Every scan flop takes scan_clk on its rising edge, at most 100 MHz, and every lockup"
  puts $file "latch is open while scan_clk is low. The tester drives scan_in up to 2 ns after a rising edge"
  puts $file "of scan_clk and strobes scan_out in the last 2 ns before the next one, the budgets of the"
  puts $file "shift constraints. Only func and shift are timed, so capture is not. Every scan flop inverts"
  puts $file "(SDFHx1 and DFFASRHQNx1 have only QN), so a chain of odd length returns its data inverted. A"
  puts $file "lockup latch adds no cycle."
  puts $file ""
  puts $file [format "Chains: %d, %d to %d flops, %d flops and %d lockup latches in all" [llength $rows] \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [tcl::mathop::+ {*}$lengths] \
    [tcl::mathop::+ {*}[lmap row $rows {lindex $row 4}]]]
  puts $file [format "Shift cycles to load or unload every chain: %d" [tcl::mathfunc::max {*}$lengths]]
  puts $file ""
  puts $file [format "%-6s %-13s %-13s %6s %8s  %s" chain in out flops lockups output]
  foreach row $rows {
    lassign $row chain scan_in scan_out flops lockups
    puts $file [format "%-6s %-13s %-13s %6d %8d  %s" $chain $scan_in $scan_out $flops $lockups \
      [expr {$flops % 2 ? "inverted" : "true"}]]
  }
  close $file
  puts "VIEWS: $results/7_view_scan_protocol.txt, [llength $rows] chains traced"
}
