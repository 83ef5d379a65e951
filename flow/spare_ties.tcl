set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir spare_place.tcl]

# Routes the tie nets alone, in a scratch database read from the DEF of
# the placed spares. Every kept net becomes a special net with its own
# shapes, so that the router can neither move nor route it again.
set_thread_count $::env(DBD_THREADS)
read_platform_lef
read_def $::env(DBD_DEF_IN)
source $::env(DBD_STATE)
set out_dir $::env(DBD_OUT_DIR)
set round $::env(DBD_ROUND)
set max_rounds 8
set route_moves {}
set sources {}
set points {}
foreach group $groups {
  dict set points [lindex $group 0] [lrange $group 1 2]
}
if {$round > 1} {
  source $out_dir/spare_ties_state_[expr {$round - 1}].tcl
}
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

proc hold_as_special {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  $net setSpecial
}

# KEPT NETS
# Tie nets that an earlier round routed without a marker are held too.
set converted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  hold_as_special $net
  incr converted
}
puts "spare ties: $converted routed nets held as special nets"

# KEEP-OUT
# The wires and cells near the slew and setup limits are blocked on M1 to
# M3, so that no tie wire adds coupling to them.
# The DEF of an earlier round brings them back as blockages, which are
# made again here.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set obstructions 0
foreach entry $tie_keepout {
  foreach layer [keepout_layers [lindex $entry 0]] {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lrange $entry 1 4]
    incr obstructions
  }
}
puts "spare ties: [llength $tie_keepout] keep-out boxes, $obstructions blockages on M1 to M3"
set_routing_layers -signal M2-M3

# GUIDES
# The box of the tie net's pins widened by one routing cell, on M1 to M3.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
proc snap_down {value lines} {
  set best [lindex $lines 0]
  foreach line $lines {
    if {$line <= $value} {
      set best $line
    }
  }
  return $best
}
proc snap_up {value lines} {
  foreach line $lines {
    if {$line >= $value} {
      return $line
    }
  }
  return [lindex $lines end]
}
lassign [box_list [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
proc guide_box {net} {
  global die_x0 die_y0 die_x1 die_y1 step_x step_y grid_x grid_y
  set boxes [lmap iterm [$net getITerms] {box_list [$iterm getBBox]}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list [snap_down [expr {max($die_x0, $x0 - $step_x)}] $grid_x] [snap_down [expr {max($die_y0, $y0 - $step_y)}] $grid_y] \
    [snap_up [expr {min($die_x1, $x1 + $step_x)}] $grid_x] [snap_up [expr {min($die_y1, $y1 + $step_y)}] $grid_y]]
}
proc add_guides {net} {
  global tech
  set box [odb::Rect]
  $box init {*}[guide_box $net]
  foreach {layer via} {M1 M2 M2 M2 M2 M3 M3 M3} {
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
    if {$layer eq "M1"} {
      $guide setIsConnectedToTerm 1
    }
  }
}

# ROUND
# One detailed route a session, because a second one in the same session
# stopped on signal 11. The tie nets without a wire are routed. A tie net
# that comes out without a marker is kept, and the next round holds it as
# a special net. In a group with a marker, the cells within 1 um of a
# marker (or the one nearest each marker) are packed again on other
# sites, the tie net is routed again in the next round, and the group is
# listed as moved.
set routed {}
set guide_boxes {}
foreach net [$block getNets] {
  if {[string match tie_* [$net getName]] && ![$net isSpecial]} {
    add_guides $net
    lappend routed [$net getName]
    lappend guide_boxes [guide_box $net]
  }
}
puts "spare ties: round $round, [llength $routed] tie nets"

# KEPT SHAPES AS BLOCKAGES
# The router let via pads of tie nets land on the M2 wires of special
# nets without a marker (run sp-13, 62 pads, found as shorts by the
# sign-off's LVS). Every shape of a held net on M1 to M3 inside a guide
# is therefore also blocked as an obstruction, which the router honours.
set held_layers {M1 M2 M3}
set bucket [expr {10 * $dbu}]
set guide_buckets {}
foreach guide $guide_boxes {
  lassign $guide x0 y0 x1 y1
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      dict lappend guide_buckets "$bx $by" $guide
    }
  }
}
set blocked 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set inside 0
      lassign $box x0 y0 x1 y1
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket && !$inside} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket && !$inside} {incr by} {
          if {[dict exists $guide_buckets "$bx $by"]} {
            foreach guide [dict get $guide_buckets "$bx $by"] {
              if {[boxes_overlap $box $guide]} {
                set inside 1
                break
              }
            }
          }
        }
      }
      if {!$inside} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers {}
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $held_layers} {
            lassign [$sbox getViaXY] x y
            odb::dbObstruction_create $block $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
            incr blocked
          }
        }
      } elseif {[[$sbox getTechLayer] getName] in $held_layers} {
        odb::dbObstruction_create $block [$sbox getTechLayer] {*}$box
        incr blocked
      }
    }
  }
}
puts "spare ties: $blocked shapes of held nets blocked inside the guides"
set drc $out_dir/spare_ties_drc_$round.rpt
# The first round stops after the guide-tile pass, where its markers
# level off. Its stubborn-tile pass grew past 40 GB in a trial. Later
# rounds route a few nets, so more passes cost little.
detailed_route \
  -output_drc $drc \
  -droute_end_iter [expr {$round == 1 ? 4 : 10}] \
  -verbose 1

# Markers by group, with their centre.
set marked {}
set drc_file [open $drc]
set nets {}
foreach line [split [read $drc_file] \n] {
  if {[string match "*srcs:*" $line]} {
    set nets [regexp -all -inline {net:tie_[A-Za-z0-9]+} $line]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    foreach net [lsort -unique $nets] {
      regexp {tie_(.*)} $net -> group
      dict lappend marked $group [list [expr {($x0 + $x1) / 2.0 * $dbu}] [expr {($y0 + $y1) / 2.0 * $dbu}]]
    }
    set nets {}
  }
}
close $drc_file
set def $out_dir/spare_ties_$round.def
foreach name $routed {
  regexp {tie_(.*)} $name -> group
  if {![dict exists $marked $group]} {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "spare ties: $name has no wire after round $round"
    }
    lappend sources [list $name $def]
  }
}
puts "spare ties: round $round, [dict size $marked] groups with markers: [lsort [dict keys $marked]]"
if {[dict size $marked] > 0 && $round == $max_rounds} {
  error "spare ties: groups [lsort [dict keys $marked]] still have route markers after $max_rounds rounds"
}

# PACKING AGAIN
# A group that failed before is packed again as a whole, on none of its
# earlier sites, around a point moved 2 um further away from its markers
# for each failure.
set rows [site_rows]
set moving {}
dict for {group centres} $marked {
  set failures [llength [dict_get_or $route_moves $group {}]]
  set cells {}
  foreach inst [spare_insts] {
    if {[string match spare_${group}_* [$inst getName]] && ($failures > 0 || ![string match *_TIELOx1_* [$inst getName]])} {
      lappend cells $inst
    }
  }
  set near {}
  if {$failures > 0} {
    set near $cells
  } else {
    foreach centre $centres {
      lassign $centre mx my
      set nearest ""
      set best 1e30
      foreach inst $cells {
        lassign [box_list [$inst getBBox]] x0 y0 x1 y1
        set distance [expr {hypot(max(0, $x0 - $mx, $mx - $x1), max(0, $y0 - $my, $my - $y1))}]
        if {$distance <= 1.0 * $dbu && $inst ni $near} {
          lappend near $inst
        }
        if {$distance < $best} {
          set best $distance
          set nearest $inst
        }
      }
      if {$best > 1.0 * $dbu && $nearest ni $near} {
        lappend near $nearest
      }
    }
  }
  set only {}
  foreach inst $near {
    set box [box_list [$inst getBBox]]
    lassign [dict get $rows [lindex $box 1]] row_x0 site_width
    dict lappend banned $group [list [lindex $box 1] [expr {([lindex $box 0] - $row_x0) / $site_width}] [expr {([lindex $box 2] - $row_x0) / $site_width}]]
    regexp {^spare_[^_]+_([^_]+)_([0-9]+)$} [$inst getName] -> master index
    lappend only [list $master $index]
  }
  if {$failures > 0} {
    lassign [dict get $points $group] cx cy
    set mx [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
    set my [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
    set length [expr {hypot($cx - $mx, $cy - $my)}]
    set step [expr {2.0 * $dbu * $failures}]
    if {$length < 0.5 * $dbu} {
      set dx [expr {round($step)}]
      set dy 0
    } else {
      set dx [expr {round($step * ($cx - $mx) / $length)}]
      set dy [expr {round($step * ($cy - $my) / $length)}]
    }
    dict set points $group [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
    set only {}
    dict lappend route_moves $group [format "round %d: %d route markers, the group packed again around its point moved by %.2f, %.2f um" \
      $round [llength $centres] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
  } else {
    dict lappend route_moves $group "round $round: [llength $centres] route markers, [join [lmap cell $only {join $cell _}] {, }] packed again on other sites"
  }
  dict set moving $group $only
  set net [$block findNet tie_$group]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  foreach inst $near {
    odb::dbInst_destroy $inst
  }
}
if {[dict size $moving] > 0} {
  lassign [free_spans $rows $keepout_boxes] area_spans taken_spans open_spans
  set walls [keepout_walls $tie_keepout]
  set kept [kept_shapes 1]
  set pending {}
  foreach group $groups {
    set name [lindex $group 0]
    if {[dict exists $moving $name]} {
      lappend pending [list $name {*}[dict get $points $name]]
    }
  }
  set new [create_spares [pack_each $pending $rows $taken_spans $banned $moving $walls $kept]]
  connect_ties $new
  puts "spare ties: round $round, [llength $new] cells of [dict size $moving] groups packed again"
}
write_def $def

# RECORDS
# The state for the next round, or, once no marker is left, the placement
# of every spare, the DEF that holds each tie net's wiring and the groups
# that the router moved.
set out [open $out_dir/spare_ties_state_$round.tcl w]
foreach name {banned route_moves sources points} {
  puts $out [list set $name [set $name]]
}
close $out
if {[dict size $marked] == 0} {
  write_spare_map $out_dir/spare_ties_map.tsv
  set out [open $out_dir/spare_ties_nets.tsv w]
  foreach source $sources {
    puts $out [join $source \t]
  }
  close $out
  set out [open $out_dir/spare_route_moves.tsv w]
  dict for {group reasons} $route_moves {
    puts $out "$group\t[join $reasons {; }]"
  }
  close $out
  file copy -force $drc $out_dir/spare_ties_drc.rpt
  puts "spare ties: [llength $sources] tie nets routed in $round rounds, [dict size $route_moves] groups moved"
}
