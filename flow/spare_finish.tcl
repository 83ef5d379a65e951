set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir lib supply.tcl]
source [file join $flow_dir lib reroute.tcl]
source [file join $flow_dir spare_place.tcl]

set out_dir [file dirname $::env(DBD_OUT)]
set final [file rootname $::env(DBD_OUT)]
set_thread_count $::env(DBD_THREADS)

read_db $::env(DBD_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(DBD_STATE)

# TIE WIRING
# Only the tie nets' wiring comes back from the scratch database, where
# every kept net was held as a special net.
set tie_nets [import_def_wiring $::env(DBD_TIES_DEF) tie_*]
puts "spare: wiring of $tie_nets tie nets taken from [file tail $::env(DBD_TIES_DEF)]"

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "spare: [llength $unrouted] nets without a wire, first [lindex $unrouted 0]"
}

# The scratch router's markers. Special nets meet no check of their own
# there, so every marker is on a tie net.
set markers 0
set marked {}
set drc_file [open $::env(DBD_TIES_DRC)]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
  foreach {- net} [regexp -all -inline {net:(tie_[A-Za-z0-9]+)} $line] {
    dict incr marked $net
  }
}
close $drc_file
if {$markers > 0} {
  error "spare: $markers markers of the scratch router on the tie nets [join [lsort [dict keys $marked]] {, }]; move their groups in flow/spare_moves.tsv"
}

# TIE WIRES
# Every tie net is routed on M1 to M3 only and keeps at least 0.5 um from
# the wires and cells of the keep-out.
set tie_nets 0
set tie_errors {}
foreach net [$block getNets] {
  if {![string match tie_* [$net getName]]} {
    continue
  }
  incr tie_nets
  if {[$net getWire] eq "NULL"} {
    lappend tie_errors "[$net getName] has no wire"
    continue
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer
    if {$layer ni {M1 V1 M2 V2 M3}} {
      lappend tie_errors "[$net getName] has a shape on $layer"
      break
    }
    foreach box $tie_keepout {
      if {[boxes_overlap $box [lrange $shape 1 4]]} {
        lappend tie_errors "[$net getName] runs within 0.5 um of the keep-out on $layer"
        break
      }
    }
  }
}
if {[llength $tie_errors] > 0} {
  error "spare: [join $tie_errors {; }]"
}

# FILL
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_supply_connections

# CHANGES
set added {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend added $inst
  }
}
set moved_cells 0
set resized 0
set present 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  incr present
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved_cells
  }
}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match tie_* [$net getName]]} {
    continue
  }
  if {![dict exists $start_nets [$net getName]] || [dict get $start_nets [$net getName]] ne [net_pins $net]} {
    incr changed_nets
  }
}

set summary [open $out_dir/spare_edit.txt w]
puts $summary "groups $group_count"
puts $summary "groups_moved [dict size $moved]"
puts $summary [format "farthest_cell_um %.2f %s %s" [expr {[lindex $farthest 0] / $dbu}] [lindex $farthest 1] [lindex $farthest 2]]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [expr {[dict size $start_cells] - $present}]"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved_cells"
puts $summary "tie_nets $tie_nets"
puts $summary "nets_with_changed_pins $changed_nets"
puts $summary "route_markers $markers"
foreach swap $synchronizer_swaps {
  puts $summary "swapped [join $swap { }]"
}
close $summary
if {$changed_nets > 0 || $moved_cells > 0 || $present != [dict size $start_cells] || $markers > 0} {
  error "spare: $changed_nets kept nets changed pins, $moved_cells cells moved, [expr {[dict size $start_cells] - $present}] removed, $markers route markers"
}

# VIEWS
# Extraction follows in a session of its own.
write_def $final.def
write_verilog $final.v
write_db $final.tmp.odb
file rename -force $final.tmp.odb $::env(DBD_OUT)
