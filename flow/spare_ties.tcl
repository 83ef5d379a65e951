set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir spare_place.tcl]

# Routes the tie nets alone, in a scratch database read from the DEF of
# the placed spares. Every kept net becomes a special net with its own
# shapes, so that the router can neither move nor route it again.
set_thread_count $::env(DBD_THREADS)
read_platform_lef
read_def $::env(DBD_DEF_IN)
set block [ord::get_db_block]
set tech [$block getTech]

# KEPT NETS
set converted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [string match tie_* [$net getName]] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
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
  odb::dbWire_destroy $wire
  $net setSpecial
  incr converted
}
puts "spare ties: $converted kept nets held as special nets"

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
set ties 0
foreach net [$block getNets] {
  if {![string match tie_* [$net getName]]} {
    continue
  }
  incr ties
  set boxes [lmap iterm [$net getITerms] {box_list [$iterm getBBox]}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set box [odb::Rect]
  $box init [snap_down [expr {max($die_x0, $x0 - $step_x)}] $grid_x] [snap_down [expr {max($die_y0, $y0 - $step_y)}] $grid_y] \
    [snap_up [expr {min($die_x1, $x1 + $step_x)}] $grid_x] [snap_up [expr {min($die_y1, $y1 + $step_y)}] $grid_y]
  foreach {layer via} {M1 M2 M2 M2 M2 M3 M3 M3} {
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
    if {$layer eq "M1"} {
      $guide setIsConnectedToTerm 1
    }
  }
}
puts "spare ties: $ties tie nets with guides"

detailed_route \
  -output_drc $::env(DBD_OUT_DIR)/spare_ties_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1
write_def $::env(DBD_OUT_DIR)/spare_ties.def
