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

# GROUPS MOVED BY THE ROUTER
# They go to the sites that the scratch database gave them.
set ties_dir [file dirname $::env(DBD_TIES_DRC)]
set placements {}
set map_file [open $ties_dir/spare_ties_map.tsv]
foreach line [lrange [split [string trimright [read $map_file] \n] \n] 1 end] {
  lassign [split $line \t] name master group x y orient
  dict lappend placements $group [list $name $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
}
close $map_file
set moves_file [open $ties_dir/spare_route_moves.tsv]
foreach line [split [read $moves_file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] group reason
  remove_group $group
  set new {}
  foreach placement [dict get $placements $group] {
    lassign $placement name master x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new $inst
  }
  connect_ties $new
  foreach inst $new {
    $inst setDoNotTouch 1
  }
  [$block findNet tie_$group] setDoNotTouch 1
  if {[dict exists $moved $group]} {
    dict set moved $group "[dict get $moved $group]; $reason"
  } else {
    dict set moved $group $reason
  }
  puts "spare: $group moved by the router, $reason"
}
close $moves_file
foreach inst [spare_insts] {
  regexp {^spare_([^_]+)_} [$inst getName] -> group
  set entry [lsearch -inline -index 0 [dict get $placements $group] [$inst getName]]
  lassign $entry name master x y orient
  if {$entry eq "" || [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    error "spare: [$inst getName] is not where the scratch database placed it"
  }
}

# TIE WIRING
# Only the tie nets' wiring comes back from the scratch databases, where
# every kept net was held as a special net.
set sources {}
set sources_file [open $ties_dir/spare_ties_nets.tsv]
foreach line [split [read $sources_file] \n] {
  if {$line ne ""} {
    lassign [split $line \t] net def
    dict lappend sources $def $net
  }
}
close $sources_file
set tie_nets 0
dict for {def nets} $sources {
  incr tie_nets [import_def_wiring $def $nets]
}
puts "spare: wiring of $tie_nets tie nets taken from [dict size $sources] scratch DEFs"
set farthest [farthest_cell]
write_spare_map $out_dir/spare_map.tsv
write_moved $out_dir/spare_moved.tsv $moved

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
# the cells of the keep-out and from its wires on the same layer.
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
    foreach entry $tie_keepout {
      if {$layer in [keepout_layers [lindex $entry 0]] && [boxes_overlap [lrange $entry 1 4] [lrange $shape 1 4]]} {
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

# A dont_touch instance refuses new connections, so the spares are freed
# while their supply pins are connected.
foreach inst [spare_insts] {
  $inst setDoNotTouch 0
}
global_connect
foreach inst [spare_insts] {
  $inst setDoNotTouch 1
}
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
