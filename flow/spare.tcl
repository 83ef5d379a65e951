set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir lib supply.tcl]
source [file join $flow_dir lib reroute.tcl]
source [file join $flow_dir spare_place.tcl]

set out_dir [file dirname $::env(DBD_OUT)]
set final [file rootname $::env(DBD_OUT)]
set trial [expr {[info exists ::env(DBD_SPARE_TRIAL)] && $::env(DBD_SPARE_TRIAL)}]
set_thread_count $::env(DBD_THREADS)

read_db $::env(DBD_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START
# Every cell and the pins of every net are recorded, so that each change
# can be counted.
set start_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    error "spare: [file tail $::env(DBD_IN)] already holds spare cell [$inst getName]"
  }
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}
puts "spare: [dict size $start_cells] standard cells in [file tail $::env(DBD_IN)]"

# KEEP-OUT
# The wires of the nets near the slew limit, and the cells on setup paths
# near their limit with the nets that they drive, widened by the margin.
# No spare is placed there, and no tie wire may enter.
set keepout_margin [expr {round(1.0 * $dbu)}]
set keepout_boxes {}
set keepout_nets {}
set keepout_cells {}
set keepout_file [open $::env(DBD_KEEPOUT)]
foreach line [split [read $keepout_file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] kind name reason
  # The database keeps brackets in names escaped.
  set name [string map {[ \\[ ] \\]} $name]
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "spare: keep-out net $name is not in the database"
    }
    dict set keepout_nets $name $reason
  } elseif {$kind eq "cell"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spare: keep-out cell $name is not in the database"
    }
    dict set keepout_cells $name $reason
    lappend keepout_boxes [widen [box_list [$inst getBBox]] $keepout_margin]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $keepout_nets [[$iterm getNet] getName]]} {
        dict set keepout_nets [[$iterm getNet] getName] "driven by $name"
      }
    }
  } else {
    error "spare: cannot read keep-out line: $line"
  }
}
close $keepout_file
dict for {name reason} $keepout_nets {
  foreach shape [wire_shapes [$block findNet $name]] {
    lappend keepout_boxes [widen [lrange $shape 1 4] $keepout_margin]
  }
}
puts "spare: keep-out of [dict size $keepout_nets] nets and [dict size $keepout_cells] cells in [llength $keepout_boxes] boxes"

# FREE SITES
# Fill comes out now and goes back in after routing.
remove_fillers
set rows [site_rows]
set area_spans {}
row_holes area_spans $rows
set taken_spans $area_spans
foreach inst [$block getInsts] {
  set box [box_list [$inst getBBox]]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign $box x0 y0 x1 y1
      set box [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
    add_spans area_spans $rows $box
  }
  add_spans taken_spans $rows $box
}
foreach blockage [$block getBlockages] {
  add_spans area_spans $rows [box_list [$blockage getBBox]]
  add_spans taken_spans $rows [box_list [$blockage getBBox]]
}
set open_spans $taken_spans
foreach box $keepout_boxes {
  add_spans taken_spans $rows $box
}

# GRID
# One group per grid cell whose rows, outside macros, halos and channels,
# cover at least half of it. Its point is the centroid of those rows.
set core [box_list [$block getCoreArea]]
set grid [site_grid $rows $area_spans $taken_spans $open_spans $core 16.0]
set groups [grid_groups grid 0.5]
puts "spare: [llength $groups] groups on a grid of [dict get $grid columns] by [dict get $grid rows]"

set map [open $out_dir/spare_grid.tsv w]
puts $map [join {grid_cell x_um y_um row_sites free_sites usable_sites keepout_sites group} \t]
foreach key [lsort [dict keys [dict get $grid cells]]] {
  set cell [dict get $grid cells $key]
  lassign [dict get $cell centre] cx cy
  puts $map [join [list $key [format %.2f [expr {$cx / double($dbu)}]] [format %.2f [expr {$cy / double($dbu)}]] \
    [dict get $cell row_sites] [dict get $cell free_sites] [dict get $cell usable_sites] [dict get $cell keepout_sites] \
    [expr {[dict get $cell group] ? "yes" : "no"}]] \t]
}
close $map

# ROUTING SETUP
# The global router gets the layers and adjustments of the routed database.
# Capacity taken away from M4 and above or from the keep-out boxes made the
# incremental router rip up and route again every kept net (87,541 of them
# lost their wires in a first attempt), so the tie nets' guides and wires
# are checked against the keep-out boxes and the layers instead.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

# PLACEMENT
# Each group is packed into the free gaps nearest its point. A run of
# spares keeps one free site to each side, so that no existing cell gains
# a neighbour and the router keeps its pin access. A group with an input
# that has no clear access point is packed again without the sites of that
# cell, up to three rounds, and listed as moved.
set banned {}
set moved {}
set pending $groups
for {set round 1} {$round <= 3 && [llength $pending] > 0} {incr round} {
  set spares [pack_groups $pending $rows $taken_spans $banned 6.0]
  set new [create_spares $spares]
  pin_access
  set blocked [blocked_inputs $new]
  puts "spare: round $round, [llength $pending] groups, [dict get $blocked inputs] spare inputs,\
    [dict get $blocked clear] with a clear access point"
  if {$round == 1} {
    set access [open $out_dir/spare_access.tsv w]
    puts $access [join {pin group access_points clear_points} \t]
    foreach entry [dict get $blocked pins] {
      puts $access [join $entry \t]
    }
    close $access
  }
  set pending {}
  foreach entry [dict get $blocked sites] {
    lassign $entry group y first last
    dict lappend banned $group [list $y $first $last]
    dict set moved $group "round $round: no clear access at sites $first to $last of row [expr {$y / double($dbu)}]"
  }
  foreach group $groups {
    if {[lindex $group 0] in [dict get $blocked groups]} {
      lappend pending $group
      remove_group [lindex $group 0]
    }
  }
}
if {[llength $pending] > 0} {
  error "spare: groups [join [lmap group $pending {lindex $group 0}] {, }] still have an input without a clear access point"
}
set added {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend added $inst
  }
}
puts "spare: [llength $added] cells in [llength $groups] groups, [dict size $moved] groups moved"

# SPARE MAP
set map [open $out_dir/spare_map.tsv w]
puts $map [join {instance master group x_um y_um orient} \t]
foreach inst [lsort -dictionary [lmap inst $added {$inst getName}]] {
  set inst [$block findInst $inst]
  regexp {^spare_([^_]+)_} [$inst getName] -> group
  lassign [$inst getLocation] x y
  puts $map [join [list [$inst getName] [[$inst getMaster] getName] $group \
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient]] \t]
}
close $map
# REACH
# The farthest placed standard cell from the centroid of its nearest group.
set centres {}
foreach inst $added {
  regexp {^spare_([^_]+)_} [$inst getName] -> group
  lassign [$inst getLocation] x y
  dict lappend centres $group [list $x $y]
}
set points {}
dict for {group locations} $centres {
  set count [llength $locations]
  lappend points [list $group [expr {[tcl::mathop::+ {*}[lmap point $locations {lindex $point 0}]] / double($count)}] \
    [expr {[tcl::mathop::+ {*}[lmap point $locations {lindex $point 1}]] / double($count)}]]
}
set farthest {0 "" ""}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  set best 1e30
  foreach point $points {
    lassign $point group gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$distance < $best} {
      set best $distance
      set nearest $group
    }
  }
  if {$best > [lindex $farthest 0]} {
    set farthest [list $best [$inst getName] $nearest]
  }
}
puts [format "spare: farthest cell %s, %.2f um from group %s" [lindex $farthest 1] [expr {[lindex $farthest 0] / $dbu}] [lindex $farthest 2]]

set moves_out [open $out_dir/spare_moved.tsv w]
dict for {group reason} $moved {
  puts $moves_out "$group\t$reason"
}
close $moves_out

# SYNCHRONIZERS
# The two reset synchronizers take back their cells of release 1.1 in
# place, so that the first stage resolves as fast as it did there.
set synchronizer_swaps {}
set swaps_file [open $::env(DBD_SWAPS)]
foreach line [split [read $swaps_file] \n] {
  lassign [split $line \t] name before after
  if {![regexp {^u_rst_(core|reg)_sync/} $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $after} {
    error "spare: synchronizer cell $name is not the $after of release 1.2"
  }
  $inst swapMaster [[ord::get_db] findMaster $before]
  lappend synchronizer_swaps [list $name $after $before]
  puts "spare: $name $after back to $before"
}
close $swaps_file
if {[llength $synchronizer_swaps] == 0} {
  error "spare: no synchronizer cell among the release 1.2 swaps"
}

if {$trial} {
  write_db $out_dir/spare_trial.odb
  exit
}

# ROUTING
# Only the tie nets may be left without wires, and their guides must stay
# on M1 to M3.
global_route -end_incremental -congestion_report_file $out_dir/spare_congestion.rpt
set unrouted {}
set guide_errors {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![string match tie_* [$net getName]]} {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M1 M2 M3}} {
      lappend guide_errors "[$net getName] has a guide on $layer"
      break
    }
  }
}
if {[llength $unrouted] > 0} {
  error "spare: [llength $unrouted] kept nets lost their wires in global routing, first [lindex $unrouted 0]"
}
if {[llength $guide_errors] > 0} {
  error "spare: [join $guide_errors {; }]"
}
write_db $out_dir/6_spare_global.odb
detailed_route \
  -output_drc $out_dir/spare_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set markers 0
set drc_file [open $out_dir/spare_route_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc_file

# TIE WIRES
# Every tie net is routed on M1 to M3 only and keeps out of the keep-out
# boxes.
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
    foreach box $keepout_boxes {
      if {[boxes_overlap $box [lrange $shape 1 4]]} {
        lappend tie_errors "[$net getName] runs into a keep-out box on $layer"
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
puts $summary "groups [llength $groups]"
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
