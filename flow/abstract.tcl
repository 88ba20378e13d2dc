set results $::env(RESULTS)
set design $::env(DESIGN)
read_db $results/$::env(FINAL).odb
set block [ord::get_db_block]

# RESERVED M7 TRACKS
# The routing obstructions that kept our own wires off the reserved tracks are not part of the
# block, and are dropped before the abstract is written.
set m7 [[ord::get_db_tech] findLayer M7]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
  }
}

# LEF ABSTRACT
# M1 to M6 are obstructed whole. On M7 the obstructions are the block's own shapes, so that every
# reserved track stays open from edge to edge for the top. The supply pins are the narrow M7
# straps between reserved tracks.
set whole $results/${design}_whole.lef
set exact $results/${design}_exact.lef
write_abstract_lef -bloat_occupied_layers $whole
write_abstract_lef -bloat_factor 0 $exact

proc m7_obstructions {path} {
  set lines {}
  set inside 0
  set layer ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && $layer eq "M7"} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}
set shapes [m7_obstructions $exact]

set input [open $whole]
set output [open $results/$design.lef w]
set inside 0
set layer ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    puts $output $line
    if {$layer eq "M7"} {
      puts $output [join $shapes "\n"]
    }
    continue
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
  }
  if {!($inside && $layer eq "M7")} {
    puts $output $line
  }
}
close $input
close $output
file delete $whole $exact
puts "ABSTRACT: [llength $shapes] M7 obstruction shapes in $results/$design.lef"

# CHECK
exec klayout -zz -r flow/reserved_tracks.py -rd layout_file=$results/$design.lef \
  -rd lef_tech=[file normalize $::env(TECH_LEF)] >@ stdout 2>@ stderr
