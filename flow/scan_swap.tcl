source flow/checks.tcl

set results $::env(RESULTS)
read_db $results/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE AND SHIFT INPUT
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  error "no $::env(SCAN_ENABLE) port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable
}

# SI is tied low until the chains are stitched by placement. One tie cell serves every flop, and
# the placement step keeps the resizer off its net.
set vt_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt_tag] scan_si_tie]
set shift_low [odb::dbNet_create $block scan_si_low]
[$tie findITerm L] connect $shift_low

# FLOP SWAP
# The twin has two more pins than the flop, so odb cannot swap the master in place. Each flop is
# rebuilt under its own name with the same D, CLK and QN nets.
set swapped 0
foreach vt $::env(VT_LIST) {
  set tag [string map {VT ""} $vt]
  set flop [$db findMaster $::env(SCAN_FLOP)_ASAP7_75t_$tag]
  set twin [$db findMaster $::env(SCAN_TWIN)_ASAP7_75t_$tag]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $flop} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect $shift_low
    incr swapped
  }
}
global_connect

# REPORT
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    dict incr kept $master
  }
}
set report [open $results/reports/3_scan.rpt w]
puts $report "flops swapped to $::env(SCAN_TWIN)   $swapped"
dict for {master count} $kept {
  puts $report "left without scan   $master $count"
}
close $report
puts [exec cat $results/reports/3_scan.rpt]
if {!$swapped} {
  error "no $::env(SCAN_FLOP) flop found"
}

check_supplies -floorplanning
write_db $results/3_scan.odb
