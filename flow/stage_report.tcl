# CLOCK SINKS
# Every register clock pin and every macro clock pin, each with the edge that it acts on. The timer
# lists no register-file clock pin among the registers, so macro pins are taken from the macros'
# own clock pins. A lockup latch opens at the falling edge, which is slower than the rising one
# through the distribution.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    dict set sinks [get_full_name $pin] [list $pin [expr {[string match DLL* $master] ? "fall" : "rise"}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set clock_pins [lmap lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects $cell] -filter "is_clock"] {
      get_property $lib_pin name
    }]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $clock_pins} {
        dict set sinks [get_full_name $pin] [list $pin rise]
      }
    }
  }
  return [dict values $sinks]
}

# CLOCK ARRIVALS
# Late arrival of the active clock edge at each clock sink of one clock at one corner, in ps from
# the source edge, keyed by the database pin. Derates widen a window taken from early to late
# arrivals by about 10% of the latency, so skew and insertion are read from late arrivals alone.
# Paths are told apart by their start pin, because rendering a path's tag spells out every
# exception on it and takes minutes here. Of the two corners the slow one gives the later arrival.
proc clock_arrivals {clock corner} {
  set slow [expr {$corner eq [string tolower $::env(SETUP_CORNER)]}]
  sta::worst_slack_cmd max
  set arrivals {}
  foreach sink [clock_sinks] {
    lassign $sink pin edge
    set time [pin_arrival $pin $clock $edge $slow]
    if {$time ne ""} {
      dict set arrivals [sta::sta_to_db_pin $pin] $time
    }
  }
  return $arrivals
}

# Late arrival of one edge of a clock at a pin, in ps from the source edge, or empty where the
# clock does not reach it.
proc pin_arrival {pin clock edge slow} {
  set source [get_full_name [get_property [get_clocks $clock] sources]]
  set offset [[sta::find_clock $clock] time $edge]
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[get_full_name [[$path start_path] pin]] eq $source} {
      lappend times [expr {[$path arrival] - $offset}]
    }
  }
  $paths finish
  if {![llength $times]} {
    return ""
  }
  return [sta::time_sta_ui [expr {$slow ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]]
}

# Earliest, latest and mean arrival of one clock at one corner, and the number of pins.
proc clock_latency {clock corner} {
  set arrivals [dict values [clock_arrivals $clock $corner]]
  if {![llength $arrivals]} {
    error "$clock reaches no clock sink at $corner"
  }
  set sorted [lsort -real $arrivals]
  return [list [lindex $sorted 0] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# SLACK BY CLOCK
# Worst slack, total negative slack and failing endpoints of one path group at one corner.
proc group_slack {group corner path_delay} {
  utl::redirectStringBegin
  report_checks -path_delay $path_delay -corner $corner -path_group [list $group] \
    -group_path_count 1000000 -endpoint_path_count 1 -format end
  set text [utl::redirectStringEnd]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  if {$worst eq ""} {
    set worst "-"
  }
  return [list $worst $total $failing]
}

# STAGE REPORT
# Latency and skew of every clock at both corners, setup at the slow corner and hold at the fast
# one, written to a file and to the log.
proc write_stage_report {path title} {
  set setup [string tolower $::env(SETUP_CORNER)]
  set hold [string tolower $::env(HOLD_CORNER)]
  set report [open $path w]
  puts $report $title
  puts $report ""
  puts $report [format "%-10s %-6s %7s %10s %10s %10s %10s" clock corner pins "first ps" "last ps" \
    "mean ps" "skew ps"]
  foreach clock [all_clocks] {
    foreach corner [list $setup $hold] {
      lassign [clock_latency [get_name $clock] $corner] first last mean pins
      puts $report [format "%-10s %-6s %7d %10.1f %10.1f %10.1f %10.1f" [get_name $clock] $corner $pins \
        $first $last $mean [expr {$last - $first}]]
    }
  }
  puts $report ""
  puts $report [format "%-12s %10s %12s %8s %12s %12s %8s" group "setup WNS" "setup TNS" failing \
    "hold WNS" "hold TNS" failing]
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  # Bounded crossings and reset assertion form groups of their own.
  foreach group {{path delay} asynchronous} {
    if {[sta::is_path_group_name $group]} {
      lappend groups $group
    }
  }
  foreach group $groups {
    lassign [group_slack $group $setup max] setup_worst setup_total setup_failing
    lassign [group_slack $group $hold min] hold_worst hold_total hold_failing
    puts $report [format "%-12s %10s %12.1f %8d %12s %12.1f %8d" $group $setup_worst $setup_total \
      $setup_failing $hold_worst $hold_total $hold_failing]
  }
  puts $report ""
  puts $report "setup at $setup, hold at $hold, slack and latency in ps"
  close $report
  puts [exec cat $path]
}
