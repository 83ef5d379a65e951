# Rerouting on a routed database.

# Nets on the cells that share a row with a cell of insts and touch it or
# stand within reach um of it. The router works out the access points of a
# changed cell's neighbours again, and a neighbour's kept wire may then end
# where its pin has no access point.
proc neighbour_nets {insts reach} {
  set block [ord::get_db_block]
  set gap [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set nets {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    set low [expr {[$box xMin] - $gap}]
    set high [expr {[$box xMax] + $gap}]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry xmin xmax other
      if {$xmax < $low || $xmin > $high || $other eq $inst} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

# Detailed routing on a routed database. Where the router stops because a
# pin has no access point (DRT-1231), the nets on those pins lose their
# wires and the router runs again, up to attempts times. A kept wire can
# end where a neighbour's change left its pin no access point, and routed
# from scratch such a net finds one.
proc detailed_route_again {attempts args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $attempt
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      error "detailed routing stopped with DRT-1231, and no pin was named in its messages"
    }
    set destroyed 0
    foreach {- pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set term_name [string range $pin [expr {[string last / $pin] + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "detailed routing named pin $pin, whose cell is not in the database"
      }
      set net [[$inst findITerm $term_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "detailed route: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access point, $destroyed nets lose their wires"
  }
  error "detailed routing still stopped on pins without access point after $attempts attempts"
}

# Pins of a net, as sorted instance/pin names.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# Nets whose pins differ from those in pins_before, a dict of net name to
# net_pins, take a new name (NAME_eN), so that parasitics read by name from
# the routed database no longer stand for them and placement estimates do.
# A net split by a repair buffer kept its routed parasitics otherwise: on
# run full-3 such stale values showed a hold slack of +5.6 ps at FF where
# the final extraction gave -21.0 ps. Nets on ports keep their names.
# Returns the count.
proc rename_changed_nets {pins_before} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] eq [net_pins $net]} {
      continue
    }
    set index 0
    while {[$block findNet ${name}_e$index] ne "NULL"} {
      incr index
    }
    $net rename ${name}_e$index
    incr count
  }
  return $count
}
