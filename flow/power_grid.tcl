# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as in the platform's grid. The block's supply pins are
# narrow M7 straps on track 3k+1, between two reserved tracks, so that the top can drop onto them
# without losing a track of its bus. Straps of the minimum width keep the minimum spacing, and
# VSS lies half a pitch from VDD on the same track phase.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_track [expr {[lindex $m7_grid 1] - [lindex $m7_grid 0]}]
set m7_first [lindex $m7_grid 0]
while {$m7_first < round(($core_lx + 1.0) * $dbu) || [lsearch -exact $m7_grid $m7_first] % 3 != 1} {
  incr m7_first $m7_track
}
set m7_first [expr {$m7_first / double($dbu)}]
set m7_pitch $::env(M7_PIN_PITCH)
if {round($m7_pitch * $dbu) % (6 * $m7_track)} {
  error "M7_PIN_PITCH must be a whole number of six M7 tracks"
}

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing [expr {$m7_pitch / 2.0 - 0.032}] \
  -pitch $m7_pitch -offset [expr {$m7_first - $core_lx}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM GRID
# The SRAM supply pins are M4 bars across each macro. Denser M5 straps over every macro take them
# up to the M6 straps of the core grid.
define_pdn_grid -name sram -macro -cells $::env(MACROS) -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
