read_db $::env(DBD_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# One feed point at each end of every M9 strap, half a strap width inside
# the die edge so that it lies on the metal.
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set inset [expr {([$box xMax] - [$box xMin]) / 2.0}]
      set bottom [expr {max([$box yMin], [$die yMin]) + $inset}]
      set top [expr {min([$box yMax], [$die yMax]) - $inset}]
      lappend points [format {["M9", %.3f, %.3f]} $x [expr {$bottom / $dbu}]]
      lappend points [format {["M9", %.3f, %.3f]} $x [expr {$top / $dbu}]]
    }
  }
  if {![llength $points]} {
    error "$net_name has no M9 strap"
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
