# CHAIN LISTING
# One line "chain N scan_in[N] scan_out[N]" per chain, then one indented line per element in shift
# order, a flop by name or "lockup NAME" for a lockup latch.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc read_chain_listing {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+)$} $line -> chain scan_in scan_out]} {
      dict set chains $chain [list $scan_in $scan_out {}]
    } elseif {[regexp {^  lockup (\S+)$} $line -> name]} {
      dict update chains $chain entry {lset entry 2 end+1 [list lockup $name]}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      dict update chains $chain entry {lset entry 2 end+1 [list flop $name]}
    } else {
      close $file
      error "unreadable line in $path: $line"
    }
  }
  close $file
  return $chains
}

proc write_chain_listing {path chains} {
  set file [open $path w]
  dict for {chain entry} $chains {
    lassign $entry scan_in scan_out elements
    puts $file "chain $chain $scan_in $scan_out"
    foreach element $elements {
      lassign $element kind name
      puts $file [expr {$kind eq "lockup" ? "  lockup $name" : "  $name"}]
    }
  }
  close $file
}

# A flop that a synchronizer samples: a stage1 register or a far-reset latch u_*_x_*.held.
proc first_stage {name} {
  return [regexp {(\.stage1|_x_[a-z]+\.held)\M} $name]
}

# A scan flop takes SI itself, a flop with an asynchronous reset takes it at its scan mux's B1.
proc shift_input {inst} {
  set si [$inst findITerm SI]
  if {$si ne "NULL"} {
    return $si
  }
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *_scan_mux [[$iterm getInst] getName]]} {
      return [[$iterm getInst] findITerm B1]
    }
  }
  error "[$inst getName] has no scan input"
}

# NETLIST TRACE
# The next chain elements from a net: an SI pin, a scan mux's B1 behind the flop that it feeds, a
# lockup latch or a scan_out port, past buffers and hold delay cells.
proc next_scan_elements {net} {
  set found {}
  foreach port [$net getBTerms] {
    if {[string match $::env(SCAN_OUT_PORT)* [$port getName]]} {
      lappend found [list port [$port getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop [plain_name [$inst getName]]]
    } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
      lappend found [list lockup [$inst getName]]
    } elseif {[string match *_scan_mux [$inst getName]] && $pin eq "B1"} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
          lappend found [list flop [plain_name [[$load getInst] getName]]]
        }
      }
    } elseif {[regexp {^(BUFx|HB[0-9]xp)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_scan_elements [$output getNet]]
        }
      }
    }
  }
  return $found
}

# The functional clock of a clock pin, found up the tree through buffers and clock gates to the
# test clock mux, whose other inputs are the clock port and scan_clk's gate.
proc functional_clock {inst} {
  upvar #0 clock_of_net memo
  set net [[$inst findITerm CLK] getNet]
  set visited {}
  while {$net ne "NULL"} {
    if {[info exists memo] && [dict exists $memo [$net getName]]} {
      set clock [dict get $memo [$net getName]]
      break
    }
    lappend visited [$net getName]
    set clock ""
    foreach port [$net getBTerms] {
      if {[$port getName] in {core_clk fab_clk vid_clk emu_clk}} {
        set clock [$port getName]
      }
    }
    if {$clock ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUFx|HB[0-9]xp)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach port [[$iterm getNet] getBTerms] {
            if {[$port getName] in {core_clk fab_clk vid_clk emu_clk}} {
              set clock [$port getName]
            }
          }
        }
      }
      break
    }
  }
  foreach name $visited {
    dict set memo $name $clock
  }
  return $clock
}

# CHAIN CHECK
# Each chain is traced from its scan_in port to its scan_out and must equal the listing. Every scan
# flop of the design lies on exactly one chain, the chains are balanced within the given percentage
# of the shortest, every change of functional clock passes a lockup latch clocked by the clock that
# launches into it, and no chain or clock stretch ends on a synchronizer's first stage. With
# branches set, every latch hangs alone on a branch buffer clkbuf_lockup_N of its own. Returns one
# row {chain scan_in scan_out flops lockups} per chain.
proc check_scan_chains {listing chain_count balance_pct branches} {
  set block [ord::get_db_block]
  set chains [read_chain_listing $listing]
  set faults {}
  if {[dict size $chains] != $chain_count} {
    lappend faults "[dict size $chains] chains listed, $chain_count expected"
  }
  set rows {}
  set seen {}
  dict for {chain entry} $chains {
    lassign $entry scan_in scan_out elements
    set port [$block findBTerm $scan_in]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend faults "chain $chain: no net on $scan_in"
      continue
    }
    set net [$port getNet]
    set previous_clock ""
    set previous_name ""
    set latch_clock ""
    foreach element [concat $elements [list [list port $scan_out]]] {
      set next [next_scan_elements $net]
      if {[llength $next] != 1 || [lindex $next 0] ne $element} {
        lappend faults "chain $chain: after [plain_name [$net getName]] the netlist has {$next}, the listing $element"
        break
      }
      lassign $element kind name
      if {$kind eq "port"} {
        if {[first_stage $previous_name]} {
          lappend faults "chain $chain ends on the synchronizer stage $previous_name"
        }
        break
      }
      set inst [find_instance $name]
      if {$kind eq "lockup"} {
        if {[first_stage $previous_name]} {
          lappend faults "chain $chain: the synchronizer stage $previous_name drives $name"
        }
        set latch_clock [functional_clock $inst]
        if {$latch_clock ne $previous_clock} {
          lappend faults "chain $chain: $name is clocked by $latch_clock after a $previous_clock flop"
        }
        if {$branches} {
          set clock_net [[$inst findITerm CLK] getNet]
          set driver ""
          foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver [[$iterm getInst] getName]
            }
          }
          if {![regexp {^clkbuf_lockup_\d+$} $driver] || [llength [$clock_net getITerms]] != 2} {
            lappend faults "chain $chain: $name is not alone on a lockup branch buffer (driver '$driver')"
          }
        }
        set net [[$inst findITerm Q] getNet]
        set previous_name $name
        continue
      }
      if {[dict exists $seen $name]} {
        lappend faults "$name is on chains [dict get $seen $name] and $chain"
      }
      dict set seen $name $chain
      set clock [functional_clock $inst]
      if {$clock eq ""} {
        lappend faults "chain $chain: $name has no functional clock"
      } elseif {$previous_clock ne "" && $clock ne $previous_clock && $latch_clock eq ""} {
        lappend faults "chain $chain: $previous_name ($previous_clock) shifts into $name ($clock) without a lockup latch"
      }
      set previous_clock $clock
      set previous_name $name
      set latch_clock ""
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $chain: $name drives nothing"
        break
      }
    }
    lappend rows [list $chain $scan_in $scan_out [llength [lsearch -all -index 0 $elements flop]] \
      [llength [lsearch -all -index 0 $elements lockup]]]
  }

  # Every scan flop on a chain
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [regexp {^DFFASRHQNx} $master]} {
      incr flops
      if {![dict exists $seen [plain_name [$inst getName]]]} {
        lappend faults "[plain_name [$inst getName]] is on no chain"
      }
    }
  }

  # Balance
  set lengths [lmap row $rows {lindex $row 3}]
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / max($shortest, 1)}]
    if {$spread > $balance_pct} {
      lappend faults [format "chains of %d to %d flops differ by %.1f %%, over %s %%" $shortest $longest $spread $balance_pct]
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "SCAN: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] scan chain faults"
  }
  puts [format "SCAN: %d chains of %d to %d flops traced, %d scan flops, %d lockup latches" [llength $rows] \
    $shortest $longest $flops [tcl::mathop::+ {*}[lmap row $rows {lindex $row 4}]]]
  return $rows
}
