source [file join [file dirname [info script]] lib platform.tcl]
source [file join [file dirname [info script]] lib supply.tcl]

set build $::env(DBD_BUILD)
set_thread_count $::env(DBD_THREADS)

read_db $::env(DBD_IN)
read_platform_liberty
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 straps run midway between the M6 pairs, clear of the M8 landings of the
# stacks from M6 to M9. M9 straps of each net repeat every 5.4 um, so every
# macro, 8.36 um wide or more, is crossed by both nets.
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 4.2 -pitch 10.8 -offset 2.949
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 2.7 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 carries signals only, so M6 reaches M9 by via stacks. One column of V6
# bars at 0.34 um keeps each M7 landing a single 0.288 um bar, and the 0.114 um
# pitch keeps V8 apart by its 0.057 um rule.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 1

pdngen -dont_add_pins

# SUPPLY PINS
# The chip grid feeds the block only at both ends of every M9 strap, so each
# end gets a pin and a source point for the grid analysis at sign-off.
set die [$block getDieArea]
set pin_length [expr {round(2.0 * $dbu)}]
set m9 [[$block getTech] findLayer M9]
set sources [open $build/power_sources.toml w]
puts $sources {[power]}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set points {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} {
        continue
      }
      if {[$sbox yMin] > [$die yMin] || [$sbox yMax] < [$die yMax]} {
        error "M9 strap of $net_name at x [$sbox xMin] does not reach both die edges"
      }
      foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + $pin_length}] \
                           [expr {[$die yMax] - $pin_length}] [$die yMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [$sbox xMin] $y0 [$sbox xMax] $y1
        $bpin setPlacementStatus FIRM
        lappend points [format {["M9", %.3f, %.3f]} \
          [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M9 straps on $net_name"
  }
  puts $sources "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
close $sources

# GRID CHECKS
check_supply_connections

set_platform_rc
check_power_grid -net VDD -error_file $build/pdn_VDD.rpt
check_power_grid -net VSS -error_file $build/pdn_VSS.rpt

write_db $::env(DBD_OUT)
