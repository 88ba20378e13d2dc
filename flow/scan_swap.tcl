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

# SCAN MUXES
# No ASAP7 scan flop has an asynchronous clear or set, so those flops keep their master and take SI
# through an AO22 in front of D. One inverter gives every mux the low select.
set mux_master [$db findMaster AO22x1_ASAP7_75t_$vt_tag]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt_tag] scan_en_inv]
set enable_low [odb::dbNet_create $block scan_en_n]
[$inverter findITerm A] connect $enable
[$inverter findITerm Y] connect $enable_low
set muxed 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFASRHQNx\d+_} [[$inst getMaster] getName]]} {
    continue
  }
  set base [regsub {\$.*} [string map {\\ ""} [$inst getName]] ""]
  set data_pin [$inst findITerm D]
  set data [$data_pin getNet]
  $data_pin disconnect
  set mux [odb::dbInst_create $block $mux_master ${base}_scan_mux]
  set muxed_data [odb::dbNet_create $block ${base}_scan_d]
  [$mux findITerm A1] connect $data
  [$mux findITerm A2] connect $enable_low
  [$mux findITerm B1] connect $shift_low
  [$mux findITerm B2] connect $enable
  [$mux findITerm Y] connect $muxed_data
  $data_pin connect $muxed_data
  incr muxed
}
global_connect

# REPORT
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {^DFFASR} $master]} {
    dict incr kept $master
  }
}
set report [open $results/reports/3_scan.rpt w]
puts $report "flops swapped to $::env(SCAN_TWIN)   $swapped"
puts $report "flops behind a scan mux   $muxed"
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
