source flow/checks.tcl

set results $::env(RESULTS)
read_db $results/2_floorplan.odb
source flow/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc expect_failure {label script} {
  global failures
  if {[catch {uplevel 1 $script} message]} {
    puts "CHECK TEST: $label caught ($message)"
  } else {
    puts "CHECK TEST: $label passed a bad input"
    incr failures
  }
}

# CLEAN FLOORPLAN
check_macros
check_supplies -floorplanning
check_reserved_tracks

# MACRO FAULTS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
set bank [lindex $banks 0]
set neighbour [lindex $banks 1]
lassign [$bank getLocation] x y
set orient [$bank getOrient]

proc move {inst x y {orient ""}} {
  $inst setPlacementStatus PLACED
  if {$orient ne ""} {
    $inst setOrient $orient
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

move $bank $x [expr {$y + 10}]
expect_failure "macro pins off the M4 tracks" {check_macros}
move $bank [lindex [$neighbour getLocation] 0] $y
expect_failure "overlapping macros" {check_macros}
move $bank $x $y R90
expect_failure "macro in R90" {check_macros}
move $bank [expr {[[$block getDieArea] xMax] - 1000}] $y $orient
expect_failure "macro outside the core" {check_macros}
move $bank $x $y
$bank setPlacementStatus PLACED
expect_failure "macro not fixed" {check_macros}
$bank setPlacementStatus FIRM
check_macros

# SUPPLY FAULTS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    set cell $inst
    break
  }
}
set supply [$cell findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
expect_failure "unconnected supply pin" {check_supplies -floorplanning}
$supply connect $supply_net

# A VDD shape in the margin below the core, where no strap reaches.
set vdd [$block findNet VDD]
set floating [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $floating [[ord::get_db_tech] findLayer M6] 10000 100 11000 400 STRIPE
expect_failure "supply shape off the grid" {check_supplies -floorplanning}
odb::dbSWire_destroy $floating
check_supplies -floorplanning

# RESERVED TRACK FAULT
set m7_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set track [lindex $m7_grid 300]
set strap [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M7] [expr {$track - 16}] 10000 \
  [expr {$track + 16}] 20000 STRIPE
expect_failure "M7 supply shape on a reserved track" {check_reserved_tracks}
odb::dbSWire_destroy $strap
check_reserved_tracks

# CONSTRAINT FAULTS
set bad_sdc $results/test_unmatched.sdc
set channel [open $bad_sdc w]
puts $channel "read_sdc $::env(FLOW_SDC)"
puts $channel "set_false_path -to \[get_pins no_such_cell/D\]"
close $channel
expect_failure "constraint that matches nothing" {read_flow_sdc $bad_sdc}

check_constrained
# Every register also sees scan_clk through its clock mux, so all clocks are removed.
delete_clock [all_clocks]
expect_failure "unconstrained endpoints" {check_constrained}

if {$failures} {
  error "$failures checks passed a bad input"
}
puts "CHECK TEST: every check failed on its bad input"
