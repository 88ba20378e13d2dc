source flow/checks.tcl

set design $::env(DESIGN)
set results $::env(RESULTS)
set vt_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]

read_lef $::env(TECH_LEF)
foreach vt $::env(VT_LIST) {
  read_lef $::env(LEF_DIR)/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $::env(LEF_DIR)/$macro.lef
}
source flow/corners.tcl
read_verilog $results/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Flops are counted at their scan twin's area, because the swap follows the floorplan and the
# starting utilization is that of the scan netlist.
set scan_flop [$db findMaster $::env(SCAN_FLOP)_ASAP7_75t_$vt_tag]
set scan_twin [$db findMaster $::env(SCAN_TWIN)_ASAP7_75t_$vt_tag]
set twin_area [expr {[$scan_twin getWidth] * [$scan_twin getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$master eq $scan_flop} {
    set cell_area [expr {$cell_area + $twin_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
set row_height 0.270
set tap_master [$db findMaster TAPCELL_ASAP7_75t_$vt_tag]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
# The outline was fixed at RTL freeze from the synthesized cells and macros at the starting
# utilization, so later netlists keep it and report the utilization that it gives them.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set rows [expr {round($core_height / $row_height)}]
set taps [expr {$rows * (ceil($core_width / $::env(TAP_DISTANCE)) + 2) * $tap_area}]
set utilization [expr {($cell_area + $macro_area + $taps) / ($core_width * $core_height)}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "FLOORPLAN: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

# TIES
# One tie cell a load, placed beside it later. The command takes the library, cell and port
# path, and a bare port name matches nothing without an error, so every tie is counted after it.
foreach {cell port} {TIEHIx1 H TIELOx1 L} {
  set lib_cell [lindex [get_lib_cells */${cell}_ASAP7_75t_$vt_tag] 0]
  repair_tie_fanout -separation 1 [get_name [get_property $lib_cell library]]/[get_name $lib_cell]/$port
}
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  incr ties
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 2} {
      error "tie [$inst getName] drives [expr {[llength [[$iterm getNet] getITerms]] - 1}] pins"
    }
  }
}
puts "FLOORPLAN: $ties tie cells, one a load"

# MACROS BY QUERY
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp "^${pattern}\$" $name -> index]} {
      error "$master instance $name is not named as the floorplan expects"
    }
    lappend found [list $index $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set banks [find_macros fakeram_256x128 {u_xbar\.g_bank\[(\d+)\]\.u_sram\.u_macro}]
set line_lanes [find_macros fakeregfile_128x64 {u_line_fifo\.g_lane\[(\d+)\]\.u_sram\.u_macro}]
set replay_lanes [find_macros fakeregfile_64x64 {u_replay_fifo\.g_lane\[(\d+)\]\.u_sram\.u_macro}]
if {[llength $line_lanes] != 4 || [llength $replay_lanes] != 2} {
  error "expected 4 line FIFO and 2 replay FIFO macros, found [llength $line_lanes] and [llength $replay_lanes]"
}
if {[llength $banks] < 8 || [llength $banks] > 12} {
  error "expected 8 to 12 staging banks, found [llength $banks]"
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# BANK ROW FIT
# Five mirrored pairs with their backs abutted, each pair around one channel. The row must leave the
# west and east strips and a halo at each end free, and this is checked before anything is placed.
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set bank_width [macro_width [lindex $banks 0]]
set bank_height [macro_height [lindex $banks 0]]
set channel [snap $::env(BANK_CHANNEL) $site_width]
set pairs [expr {([llength $banks] + 1) / 2}]
set row_width [expr {[llength $banks] * $bank_width + $pairs * $channel}]
set row_room [expr {$core_width - $::env(WEST_STRIP) - $::env(EAST_STRIP) - 2 * $halo_x}]
puts [format "FLOORPLAN: bank row %.2f um wide, %.2f um free between the strips" $row_width $row_room]
if {$row_width > $row_room} {
  error [format "bank row of %.2f um does not fit the %.2f um between the strips" $row_width $row_room]
}

# Macro origins sit on a multiple of 2.16 um (eight rows, 45 M4 tracks), which puts every macro
# pin on an M4 track.
set row_x [snap [expr {$core_lx + ($core_width - $row_width) / 2.0}] $site_width]
set row_y [snap [expr {$core_ly + ($core_height - $bank_height) / 2.0}] 2.16]

# Banks of a pair face their pins (the left edge in N) into the shared channel: the west bank is
# mirrored (FN) and the east one is not (N).
set x $row_x
set bank_channels {}
foreach inst $banks {
  set index [lsearch -exact $banks $inst]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation MY -exact
    lappend bank_channels [list [expr {$x + $bank_width}] [expr {$x + $bank_width + $channel}]]
    set x [expr {$x + $bank_width + $channel}]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
    set x [expr {$x + $bank_width}]
  }
}
set row_top [expr {$row_y + $bank_height}]

# LINE FIFO AT THE SOUTH-WEST
# Two mirrored pairs on the core's south edge, backs abutted, east of the ingest strip.
set lane_width [macro_width [lindex $line_lanes 0]]
set lane_height [macro_height [lindex $line_lanes 0]]
set fifo_channel [snap $::env(FIFO_CHANNEL) $site_width]
set x [snap [expr {$core_lx + $::env(WEST_STRIP)}] $site_width]
set fifo_channels {}
foreach inst $line_lanes {
  if {[lsearch -exact $line_lanes $inst] % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MY -exact
    lappend fifo_channels [list [expr {$x + $lane_width}] [expr {$x + $lane_width + $fifo_channel}] \
      [expr {$core_ly + $lane_height}]]
    set x [expr {$x + $lane_width + $fifo_channel}]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation R0 -exact
    set x [expr {$x + $lane_width}]
  }
}
set line_fifo_east $x

# REPLAY FIFO AT THE SOUTH-EAST
# Both lanes face their pins east (FN), toward the pixel output strip, so the west lane's pins
# face a channel that its own interface logic fills.
set lane_width [macro_width [lindex $replay_lanes 0]]
set replay_height [macro_height [lindex $replay_lanes 0]]
set x [snap [expr {$core_ux - $::env(EAST_STRIP) - 2 * $lane_width - $fifo_channel}] $site_width]
if {$x < $line_fifo_east + 2 * $halo_x} {
  error "the replay FIFO meets the line FIFO in the south band"
}
foreach inst $replay_lanes {
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MY -exact
  if {[lsearch -exact $replay_lanes $inst] == 0} {
    lappend fifo_channels [list [expr {$x + $lane_width}] [expr {$x + $lane_width + $fifo_channel}] \
      [expr {$core_ly + $replay_height}]]
  }
  set x [expr {$x + $lane_width + $fifo_channel}]
}

set south_top [expr {$core_ly + max($lane_height, $replay_height)}]
if {$row_y - $south_top < 2 * $halo_y + 4.0} {
  error [format "only %.2f um between the south band macros and the bank row" [expr {$row_y - $south_top}]]
}
foreach inst [concat $banks $line_lanes $replay_lanes] {
  $inst setPlacementStatus FIRM
}

# CHANNEL MOUTHS
# Soft blockages keep general logic out of the ends of each channel, where its pin wires leave.
proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
set depth $::env(MOUTH_DEPTH)
foreach span $bank_channels {
  lassign $span x1 x2
  soft_blockage $x1 $row_top $x2 [expr {$row_top + $depth}]
  soft_blockage $x1 [expr {$row_y - $depth}] $x2 $row_y
}
foreach span $fifo_channels {
  lassign $span x1 x2 top
  soft_blockage $x1 $top $x2 [expr {$top + $depth}]
}

# PINS BY SIDE
# Buses keep their bit order along the edge. Horizontal edges take M5 pins and vertical edges M4
# pins, each centred on a track.
proc ports_of {bases} {
  set block [ord::get_db_block]
  set ports {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list 0 $name]
      } elseif {[regexp "^[string map {\[ \\\[ \] \\\]} $base]\\\[(\\d+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} {
      error "no port named $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

proc place_edge_pins {ports side start end} {
  global die_width die_height
  if {$side in {north south}} {
    set layer $::env(PIN_LAYER_VER)
    set offset 0.012
    set pitch 0.048
    set size {0.024 0.192}
  } else {
    set layer $::env(PIN_LAYER_HOR)
    set offset 0.012
    set pitch 0.048
    set size {0.192 0.024}
  }
  set step [expr {($end - $start) / double([llength $ports])}]
  set position [expr {$start + $step / 2.0}]
  foreach port $ports {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $side {
      north { set location [list $track $die_height] }
      south { set location [list $track 0] }
      west  { set location [list 0 $track] }
      east  { set location [list $die_width $track] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set axi_write [ports_of {axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst
  axi_awcache axi_awprot axi_wvalid axi_wready axi_wdata axi_wstrb axi_wlast axi_bvalid axi_bready axi_bid
  axi_bresp}]
set axi_read [ports_of {axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst
  axi_arcache axi_arprot axi_rvalid axi_rready axi_rid axi_rdata axi_rresp axi_rlast}]
set video [ports_of {vid_valid vid_sof vid_sol vid_eol vid_data}]
set emulator [ports_of {emu_cmd_valid emu_cmd_data emu_pix_de emu_pix_hsync emu_pix_vsync emu_rb_valid
  emu_pix_data}]
set middle [expr {$die_width / 2.0}]
set corner_gap 4.0

# North: the write channel above the drain in the west half, the read channel above the refill in
# the east half.
place_edge_pins $axi_write north $corner_gap [expr {$middle - 1.0}]
place_edge_pins $axi_read north [expr {$middle + 1.0}] [expr {$die_width - $corner_gap}]
place_edge_pins $video west $corner_gap [expr {$die_height - $corner_gap}]
place_edge_pins $emulator east $corner_gap [expr {$die_height / 2.0}]

# South: the four functional clocks side by side at the centre, where their muxes and the clock
# trunks start, so that no clock crosses the die before its tree. The resets of vid_clk and
# emu_clk go toward their own strips, scan inputs west of the centre and scan outputs east of it.
place_edge_pins {vid_clk core_clk fab_clk emu_clk} south [expr {$middle - 0.48}] [expr {$middle + 0.48}]
place_edge_pins [concat [ports_of scan_in] {scan_en test_mode scan_clk sys_rst_n}] south \
  [expr {$middle - 40.0}] [expr {$middle - 2.0}]
place_edge_pins [ports_of scan_out] south [expr {$middle + 2.0}] [expr {$middle + 40.0}]
place_edge_pins {vid_rst_n} south [expr {$core_lx + 4.0}] [expr {$core_lx + 8.0}]
place_edge_pins {emu_rst_n} south [expr {$core_ux - 8.0}] [expr {$core_ux - 4.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a side: $unplaced"
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_$vt_tag -endcap_master TAPCELL_ASAP7_75t_$vt_tag \
  -halo_width_x $halo_x -halo_width_y $halo_y

# POWER GRID
source flow/power_grid.tcl

# RESERVED M7 TRACKS
# Every third M7 track, from the first, is kept for the chip's fabric bus over the whole block. An
# obstruction exactly one wire wide still lets our own wires use the two tracks between.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [[$block findTrackGrid $m7] getGridX]
set reserved 0
foreach track $m7_grid {
  if {[lsearch -exact $m7_grid $track] % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$track - 16}] 0 [expr {$track + 16}] \
      [expr {round($die_height * $dbu)}]
    incr reserved
  }
}
puts "FLOORPLAN: $reserved M7 tracks reserved"

# CHECKS
check_reserved_tracks
check_macros
check_supplies -floorplanning

# REPORT
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set report [open $results/reports/2_floorplan.rpt w]
puts $report [format "die                   %.3f x %.3f um" $die_width $die_height]
puts $report [format "core                  %.3f x %.3f um" $core_width $core_height]
puts $report [format "standard cells        %.1f um2 (flops at scan twin area)" $cell_area]
puts $report [format "macros                %.1f um2" $macro_area]
puts $report [format "taps and macros       %.1f um2" $fixed_area]
puts $report [format "utilization           %.1f %%" \
  [expr {100.0 * ($cell_area + $fixed_area) / ($core_width * $core_height)}]]
puts $report [format "bank row              x %.2f to %.2f, y %.2f to %.2f um" \
  $row_x [expr {$row_x + $row_width}] $row_y $row_top]
puts $report "reserved M7 tracks    $reserved"
foreach inst [concat $banks $line_lanes $replay_lanes] {
  set box [$inst getBBox]
  puts $report [format "%-48s %-5s %9.3f %9.3f" [string map {\\ ""} [$inst getName]] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report
puts [exec cat $results/reports/2_floorplan.rpt]

write_db $results/2_floorplan.odb
