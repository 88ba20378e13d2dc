set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set vt_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]

# GROUP MIX
# Each group holds the gates that a small logic fix needs and four scan flops. ASAP7 has no
# two-input mux, so AO22 and an inverter stand in for one.
set spare_mix {
  NAND2x1 4
  NOR2x1 4
  AOI22x1 2
  OAI22x1 2
  AO22x1 4
  INVx2 4
  BUFx2 4
  SDFHx1 4
}

# CLOCK ROOTS
# Each clock port drives only its test clock mux, and the mux's output is the net that the tree
# stage builds from.
proc clock_root {clock} {
  set loads [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$clock drives [llength $loads] pins, expected its clock mux alone"
  }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "the $clock mux has no output net"
}

# REGIONS
# A region is the placed registers of one clock whose names match its patterns. Its groups go at
# the medians of equal slices of those registers, cut along the region's longer side. The bank
# request groups stand just south of the bank row, clear of the channel mouths.
set row_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_COLUMN_MACRO)} {
    set bottom [[$inst getBBox] yMin]
    set row_bottom [expr {$row_bottom eq "" ? $bottom : min($row_bottom, $bottom)}]
  }
}
if {$row_bottom eq ""} {
  error "no $::env(SCAN_COLUMN_MACRO) bank found"
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set targets {}
foreach {region clock patterns groups} $::env(SPARE_REGIONS) {
  set points {}
  foreach pattern [split $patterns ,] {
    foreach cell [get_cells -quiet -filter "ref_name !~ ICG*" $pattern] {
      set clk [get_pins -quiet -of_objects $cell -filter "name == CLK"]
      if {![llength $clk] || $clock ni [lmap c [get_property $clk clocks] {get_name $c}]} {
        continue
      }
      lappend points [[sta::sta_to_db_inst $cell] getLocation]
    }
  }
  if {[llength $points] < $groups} {
    error "spare region $region has [llength $points] $clock registers matching $patterns"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  for {set group 0} {$group < $groups} {incr group} {
    set slice [lrange $sorted [expr {$group * [llength $sorted] / $groups}] \
      [expr {($group + 1) * [llength $sorted] / $groups - 1}]]
    set x [median [lmap point $slice {lindex $point 0}]]
    set y [median [lmap point $slice {lindex $point 1}]]
    if {$region eq "banks"} {
      set y [expr {$row_bottom - round(($::env(MOUTH_DEPTH) + 2.0) * $dbu)}]
    }
    lappend targets [list $region $clock $group $x $y]
  }
  puts [format "SPARE: region %s, %d %s registers over %.1f x %.1f um, %d groups" $region \
    [llength $points] $clock [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $groups]
}

# PLACEMENT AND TIES
# Gate inputs go to the group's tie cell and gate outputs stay open. Ties and gates are then set
# dont-touch, so that no repair sizes or removes them. Flops take D from the tie, CLK from their
# clock's root, SE from scan_en and SI from the shift input tie of the swap step, and stay free,
# because the tree builder and the stitch edit their pins.
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set shift_low [$block findNet scan_si_low]
if {$shift_low eq "NULL"} {
  error "no shift input tie net scan_si_low"
}
set listing [open $::env(RESULTS)/4_spare_cells.txt w]
set count 0
set area 0.0
set untouchable {}
set tie_nets {}
foreach target $targets {
  lassign $target region clock group x y
  set prefix spare_${region}_$group
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt_tag] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {kind number} $spare_mix {
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_$vt_tag] ${prefix}_[string tolower $kind]_$index]
      if {$kind eq "SDFHx1"} {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect [clock_root $clock]
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $shift_low
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set kind [expr {[string match SDFH* [$master getName]] ? "flop" : "gate"}]
    if {$kind eq "gate"} {
      lappend untouchable $inst
    }
    puts $listing [format "%s %s %s %s %s" [$inst getName] [$master getName] $kind $region $clock]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
  }
  lappend tie_nets $low
}
close $listing

# Supply pins are connected first, since global_connect skips a dont-touch instance.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts [format "SPARE: %d spare cells in %d groups, %.1f um2" $count [llength $targets] $area]
