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
set tie_margin [expr {round(0.5 * $dbu)}]
set keepout_boxes {}
set tie_keepout {}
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
    lappend tie_keepout [list cell {*}[widen [box_list [$inst getBBox]] $tie_margin]]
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
    lappend tie_keepout [list [lindex $shape 0] {*}[widen [lrange $shape 1 4] $tie_margin]]
  }
}
puts "spare: keep-out of [dict size $keepout_nets] nets and [dict size $keepout_cells] cells in [llength $keepout_boxes] boxes"

# FREE SITES
# Fill comes out now and goes back in after routing.
remove_fillers
set rows [site_rows]
lassign [free_spans $rows $keepout_boxes] area_spans taken_spans open_spans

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

# PLACEMENT
# Each group is packed into the free gaps nearest its point. A run of
# spares keeps one free site to each side, so that no existing cell gains
# a neighbour and the router keeps its pin access. A group with an input
# that has no clear access point is packed again without the sites of that
# cell, up to three rounds, and listed as moved.
set banned {}
set moved {}

# Groups whose tie nets the router could not route clear of the kept wires
# are listed with a shift of their point in flow/spare_moves.tsv.
set moves_file [open $::env(DBD_SPARE_MOVES)]
set shifted {}
foreach line [split [read $moves_file] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] group dx dy reason
  if {![string is double -strict $dx] || ![string is double -strict $dy] || $reason eq ""} {
    error "spare: cannot read move line: $line"
  }
  dict set shifted $group [list [expr {round($dx * $dbu)}] [expr {round($dy * $dbu)}]]
  dict set moved $group "shifted by $dx, $dy um: $reason"
}
close $moves_file
set groups [lmap group $groups {
  lassign $group name cx cy
  if {[dict exists $shifted $name]} {
    lassign [dict get $shifted $name] dx dy
    dict unset shifted $name
    list $name [expr {$cx + $dx}] [expr {$cy + $dy}]
  } else {
    set group
  }
}]
if {[dict size $shifted] > 0} {
  error "spare: moves name groups that do not exist: [dict keys $shifted]"
}
set walls [keepout_walls $tie_keepout]
set kept [kept_shapes 0]
set pending $groups
for {set round 1} {$round <= 3 && [llength $pending] > 0} {incr round} {
  set spares [pack_each $pending $rows $taken_spans $banned {} $walls $kept]
  set new [create_spares $spares]
  connect_ties $new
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

write_spare_map $out_dir/spare_map.tsv
set farthest [farthest_cell]
puts [format "spare: farthest cell %s, %.2f um from group %s" [lindex $farthest 1] [expr {[lindex $farthest 0] / $dbu}] [lindex $farthest 2]]
write_moved $out_dir/spare_moved.tsv $moved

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

# dont_touch keeps later repairs from sweeping the unloaded spares.
foreach inst $added {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match tie_* [[$iterm getNet] getName]]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

if {$trial} {
  write_db $out_dir/spare_trial.odb
  exit
}

# HAND-OVER
# The tie nets are routed in a scratch database of their own
# (spare_ties.tcl) and taken back by spare_finish.tcl, which gets the
# start records and the keep-out from this file.
set state [open $out_dir/spare_state.tcl w]
foreach name {start_cells start_nets keepout_boxes tie_keepout groups banned synchronizer_swaps moved farthest} {
  puts $state [list set $name [set $name]]
}
puts $state [list set group_count [llength $groups]]
close $state
write_def $out_dir/6_spare_placed.def
write_db $out_dir/6_spare_placed.odb
