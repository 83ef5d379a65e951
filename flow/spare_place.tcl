# Geometry, grid and placement of spare groups.

# The spare mix, largest first so that the packing fills gaps well. The
# tie is part of every group.
set spare_mix {
  SDFHx1 1 XOR2xp5 1 BUFx4f 1 NOR2xp67 2 AOI22xp5 1 OAI22xp5 1
  AND2x2 1 OR2x2 1 NAND2xp5 2 INVx2 2 TIELOx1 1
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spare: no master ${name}_ASAP7_75t_R"
  }
  return $master
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc widen {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Shapes of a net's wire as {layer x0 y0 x1 y1}. A via gives one entry on
# each of its two metal layers and one on its cut layer.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$layer getName] {*}$box]
        }
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            lappend shapes [list [$layer getName] {*}$box]
            break
          }
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  return $shapes
}

# ROWS AND SPANS
# Rows as a dict by y of {x0 site_width site_count orient height}, and
# taken sites as a dict by y of {first last} ranges, last exclusive.
proc site_rows {} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x0 y0
    set site [$row getSite]
    dict lappend segments $y0 [list $x0 [expr {$x0 + [$row getSiteCount] * [$site getWidth]}] [$site getWidth] [$row getOrient] [$site getHeight]]
  }
  set rows {}
  dict for {y parts} $segments {
    set parts [lsort -integer -index 0 $parts]
    lassign [lindex $parts 0] x0 - site_width orient height
    set x1 [tcl::mathfunc::max {*}[lmap part $parts {lindex $part 1}]]
    dict set rows $y [list $x0 $site_width [expr {($x1 - $x0) / $site_width}] $orient $height]
  }
  return $rows
}

# Sites of each row that no row segment covers, where the rows are cut
# around macros.
proc row_holes {spans_var rows} {
  upvar $spans_var spans
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x0 y0
    dict lappend segments $y0 [list $x0 [expr {$x0 + [$row getSiteCount] * [[$row getSite] getWidth]}]]
  }
  dict for {y parts} $segments {
    lassign [dict get $rows $y] row_x0 site_width
    set next $row_x0
    foreach part [lsort -integer -index 0 $parts] {
      lassign $part x0 x1
      if {$x0 > $next} {
        dict lappend spans $y [list [expr {($next - $row_x0) / $site_width}] [expr {($x0 - $row_x0) / $site_width}]]
      }
      set next [expr {max($next, $x1)}]
    }
  }
}

proc add_spans {spans_var rows box} {
  upvar $spans_var spans
  lassign $box x0 y0 x1 y1
  set ys [lsort -integer [dict keys $rows]]
  set base [lindex $ys 0]
  set height [lindex [dict get $rows $base] 4]
  set first_row [expr {max(0, ($y0 - $base) / $height)}]
  set last_row [expr {min([llength $ys] - 1, ($y1 - $base) / $height)}]
  for {set index $first_row} {$index <= $last_row} {incr index} {
    set y [lindex $ys $index]
    lassign [dict get $rows $y] row_x0 site_width count orient row_height
    if {$y >= $y1 || $y + $row_height <= $y0} {
      continue
    }
    set first [expr {max(0, ($x0 - $row_x0) / $site_width)}]
    set last [expr {min($count, ($x1 - $row_x0 + $site_width - 1) / $site_width)}]
    if {$last > $first} {
      dict lappend spans $y [list $first $last]
    }
  }
}

# Site spans outside the standard-cell area (macros with their halos,
# blockages and row holes), spans taken by any cell or by the keep-out,
# and taken spans without the keep-out.
proc free_spans {rows keepout_boxes} {
  set block [ord::get_db_block]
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
  return [list $area_spans $taken_spans $open_spans]
}

# Routing layers among M1 to M3 on which a tie wire would run beside a
# keep-out shape of the given layer. Wires on one layer run side by side,
# so a keep-out wire blocks its own layer. A tie wire on the next layer
# can only cross it, in its own preferred direction, which adds far less
# load than a parallel run. A via's pads come as shapes of their own
# metal layers. A keep-out cell blocks all three.
proc keepout_layers {layer} {
  switch -- $layer {
    cell {return {M1 M2 M3}}
    M1 - M2 - M3 {return [list $layer]}
    default {return {}}
  }
}

# Whether the segment from x0, y0 to x1, y1 meets the box, by clipping
# its parameter range against each slab.
proc segment_hits_box {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  set low 0.0
  set high 1.0
  foreach {start delta min max} [list $x0 [expr {$x1 - $x0}] $bx0 $bx1 $y0 [expr {$y1 - $y0}] $by0 $by1] {
    if {$delta == 0} {
      if {$start < $min || $start > $max} {
        return 0
      }
      continue
    }
    set t0 [expr {($min - $start) / double($delta)}]
    set t1 [expr {($max - $start) / double($delta)}]
    if {$t0 > $t1} {
      lassign [list $t0 $t1] t1 t0
    }
    set low [expr {max($low, $t0)}]
    set high [expr {min($high, $t1)}]
    if {$low > $high} {
      return 0
    }
  }
  return 1
}

# Keep-out boxes that block a tie wire on both M2 and M3.
proc keepout_walls {tie_keepout} {
  set walls {}
  foreach entry $tie_keepout {
    set layers [keepout_layers [lindex $entry 0]]
    if {"M2" in $layers && "M3" in $layers} {
      lappend walls [lrange $entry 1 4]
    }
  }
  return $walls
}

# Free gaps of a row as {first last}.
proc row_gaps {rows spans y} {
  set count [lindex [dict get $rows $y] 2]
  set taken {}
  if {[dict exists $spans $y]} {
    set taken [lsort -integer -index 0 [dict get $spans $y]]
  }
  set gaps {}
  set next 0
  foreach span $taken {
    lassign $span first last
    if {$first > $next} {
      lappend gaps [list $next $first]
    }
    set next [expr {max($next, $last)}]
  }
  if {$next < $count} {
    lappend gaps [list $next $count]
  }
  return $gaps
}

# Adds the sites of first to last, split by grid column, to key of cells.
proc count_sites {cells_var row_key x0 site_width first last column_x0 column_width key} {
  upvar $cells_var cells
  set site $first
  while {$site < $last} {
    set x [expr {$x0 + $site * $site_width}]
    set column [expr {int(($x - $column_x0) / $column_width)}]
    set column_end [expr {$column_x0 + ($column + 1) * $column_width}]
    set stop [expr {min($last, int(ceil(($column_end - $x0) / double($site_width))))}]
    if {$stop <= $site} {
      set stop [expr {$site + 1}]
    }
    set cell [format "r%dc%02d" $row_key $column]
    dict incr cells "$cell $key" [expr {$stop - $site}]
    if {$key eq "row_sites"} {
      set middle [expr {$x0 + ($site + $stop) * $site_width / 2.0}]
      dict set cells "$cell x_sum" [expr {[dict_get_or $cells "$cell x_sum" 0.0] + $middle * ($stop - $site)}]
    }
    set site $stop
  }
}

proc dict_get_or {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

# Grid cells of about pitch um with their row, free, usable and keep-out
# sites. row_sites are outside macros, halos and channel blockages; free
# sites are also clear of cells; usable sites lie one site inside a gap;
# keep-out sites are free of cells but inside a keep-out box.
proc site_grid {rows area_spans taken_spans open_spans core pitch} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set columns [expr {max(1, round(($core_x1 - $core_x0) / ($pitch * $dbu)))}]
  set grid_rows [expr {max(1, round(($core_y1 - $core_y0) / ($pitch * $dbu)))}]
  set column_width [expr {($core_x1 - $core_x0) / double($columns)}]
  set row_height [expr {($core_y1 - $core_y0) / double($grid_rows)}]
  set counts {}
  dict for {y row} $rows {
    lassign $row x0 site_width count orient height
    set row_key [expr {min($grid_rows - 1, int(($y - $core_y0) / $row_height))}]
    foreach {spans key} [list $area_spans row_sites $taken_spans free_sites $open_spans open_sites] {
      foreach gap [row_gaps $rows $spans $y] {
        lassign $gap first last
        count_sites counts $row_key $x0 $site_width $first $last $core_x0 $column_width $key
        if {$key eq "free_sites" && $last - $first > 2} {
          count_sites counts $row_key $x0 $site_width [expr {$first + 1}] [expr {$last - 1}] $core_x0 $column_width usable_sites
        }
      }
    }
  }
  # Centroids in y come from a second pass that weights each row.
  set weighted {}
  dict for {y row} $rows {
    lassign $row x0 site_width count orient height
    set row_key [expr {min($grid_rows - 1, int(($y - $core_y0) / $row_height))}]
    set per_row {}
    foreach gap [row_gaps $rows $area_spans $y] {
      lassign $gap first last
      count_sites per_row $row_key $x0 $site_width $first $last $core_x0 $column_width row_sites
    }
    dict for {key value} $per_row {
      if {[lindex $key 1] eq "row_sites"} {
        set cell [lindex $key 0]
        dict set weighted $cell [expr {[dict_get_or $weighted $cell 0.0] + ($y + $height / 2.0) * $value}]
      }
    }
  }
  set site_width [lindex [dict get $rows [lindex [dict keys $rows] 0]] 1]
  set height [lindex [dict get $rows [lindex [dict keys $rows] 0]] 4]
  set capacity [expr {($column_width / $site_width) * ($row_height / $height)}]
  set cells {}
  for {set row_key 0} {$row_key < $grid_rows} {incr row_key} {
    for {set column 0} {$column < $columns} {incr column} {
      set cell [format "r%dc%02d" $row_key $column]
      set row_sites [dict_get_or $counts "$cell row_sites" 0]
      set free [dict_get_or $counts "$cell free_sites" 0]
      set open [dict_get_or $counts "$cell open_sites" 0]
      set usable [dict_get_or $counts "$cell usable_sites" 0]
      if {$row_sites > 0} {
        set cx [expr {[dict get $counts "$cell x_sum"] / $row_sites}]
        set cy [expr {[dict get $weighted $cell] / $row_sites}]
      } else {
        set cx [expr {$core_x0 + ($column + 0.5) * $column_width}]
        set cy [expr {$core_y0 + ($row_key + 0.5) * $row_height}]
      }
      dict set cells $cell [dict create centre [list [expr {round($cx)}] [expr {round($cy)}]] \
        row_sites $row_sites free_sites $free usable_sites $usable keepout_sites [expr {$open - $free}] \
        capacity [expr {round($capacity)}] group 0]
    }
  }
  return [dict create columns $columns rows $grid_rows column_width $column_width row_height $row_height cells $cells]
}

# Cells whose rows cover at least share of the cell hold a group.
proc grid_groups {grid_var share} {
  upvar $grid_var grid
  set groups {}
  dict for {cell values} [dict get $grid cells] {
    if {[dict get $values row_sites] >= $share * [dict get $values capacity]} {
      dict set grid cells $cell group 1
      lappend groups [list $cell {*}[dict get $values centre]]
    }
  }
  return $groups
}

# CELL SHAPES AGAINST KEPT WIRES
# SDFHx1 carries its own M2 and V1 shapes, which a kept M2 wire over free
# sites would short (run sp-13, 100 shorts found by the sign-off's routing
# check). The router cannot see this, because both are fixed shapes. A
# cell is therefore placed only where its M1, V1 and M2 shapes keep the
# minimum spacing of 0.018 um from every kept shape on the same layer, and
# 0.04 um along the layer's direction, for the end-of-line rules.
set ::cell_layers {M1 V1 M2}
set ::kept_bucket 2000

proc master_shapes {master} {
  if {[info exists ::master_shape_cache([$master getName])]} {
    return $::master_shape_cache([$master getName])
  }
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $::cell_layers} {
          lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $::cell_layers} {
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::master_shape_cache([$master getName]) $shapes
  return $shapes
}

proc add_kept_shape {buckets_var layer box} {
  upvar $buckets_var buckets
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $::kept_bucket}]} {$bx <= $x1 / $::kept_bucket} {incr bx} {
    for {set by [expr {$y0 / $::kept_bucket}]} {$by <= $y1 / $::kept_bucket} {incr by} {
      dict lappend buckets "$bx $by" [list $layer {*}$box]
    }
  }
}

# Kept shapes on M1, V1 and M2 in buckets, from the wires of regular nets
# and, in the scratch database, the special wiring of held nets. Supply
# nets are left out. Tie nets routed in this or an earlier round count
# too, so that cells packed again keep clear of them.
proc kept_shapes {special} {
  set buckets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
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
            foreach via_box [$via getBoxes] {
              set layer [$via_box getTechLayer]
              if {$layer ne "NULL" && [$layer getName] in $::cell_layers} {
                add_kept_shape buckets [$layer getName] [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                  [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
              }
            }
          } elseif {[[$shape getTechLayer] getName] in $::cell_layers} {
            add_kept_shape buckets [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    if {!$special || ![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $::cell_layers} {
              add_kept_shape buckets [$layer getName] [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
          }
        } elseif {[[$sbox getTechLayer] getName] in $::cell_layers} {
          add_kept_shape buckets [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $buckets
}

# Whether a master placed at x, y in a row of the given orientation would
# come within 0.04 um of a kept shape. On M2 a kept wire on the next track
# must also not end within 0.02 um of a cell shape's end, which the
# corner and end-of-line spacing rules forbid.
proc cell_hits_kept {buckets master x y orient} {
  set height [$master getHeight]
  foreach shape [master_shapes $master] {
    lassign $shape layer x0 y0 x1 y1
    if {$orient in {MX FS}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lassign [dict get {M1 {18 40} M2 {40 18} V1 {18 18}} $layer] margin_x margin_y
    set box [list [expr {$x + $x0 - $margin_x}] [expr {$y + $y0 - $margin_y}] [expr {$x + $x1 + $margin_x}] [expr {$y + $y1 + $margin_y}]]
    lassign [widen $box 2] bx0 by0 bx1 by1
    for {set bx [expr {$bx0 / $::kept_bucket}]} {$bx <= $bx1 / $::kept_bucket} {incr bx} {
      for {set by [expr {$by0 / $::kept_bucket}]} {$by <= $by1 / $::kept_bucket} {incr by} {
        if {![dict exists $buckets "$bx $by"]} {
          continue
        }
        foreach kept [dict get $buckets "$bx $by"] {
          if {[lindex $kept 0] ne $layer} {
            continue
          }
          lassign $kept - kx0 ky0 kx1 ky1
          if {[boxes_overlap $box [list $kx0 $ky0 $kx1 $ky1]]} {
            return 1
          }
          if {$layer eq "M2" && ($kx1 <= $x + $x0 || $kx0 >= $x + $x1)
              && [boxes_overlap [widen [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] 20] [list $kx0 $ky0 $kx1 $ky1]]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# PACKING
# Each group's cells go into the usable parts of the gaps nearest its
# point, each cell's centre within reach um of it. A gap holds one run,
# grown from the site nearest the point. banned lists, by group, site
# ranges {y first last} that an earlier round found without access. only,
# where given, names the cells to pack as {master index} pairs. A gap is
# used only where the line from the point to it crosses none of walls, the
# keep-out boxes that no tie wire may cross on M2 or M3, so that the
# group's cells lie on one side of every keep-out wire.
proc pack_groups {groups rows taken_spans banned reach {only {}} {walls {}} {kept {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set cells {}
  foreach {name count} $::spare_mix {
    set master [spare_master $name]
    for {set index 0} {$index < $count} {incr index} {
      if {[llength $only] == 0 || [list $name $index] in $only} {
        lappend cells [list $name $index [expr {[$master getWidth]}]]
      }
    }
  }
  set spares {}
  foreach group $groups {
    lassign $group name cx cy
    set spans $taken_spans
    if {[dict exists $banned $name]} {
      foreach entry [dict get $banned $name] {
        lassign $entry y first last
        dict lappend spans $y [list $first $last]
      }
    }
    set near_walls {}
    foreach wall $walls {
      lassign $wall x0 y0 x1 y1
      set point_inside [expr {$x0 <= $cx && $cx <= $x1 && $y0 <= $cy && $cy <= $y1}]
      if {!$point_inside && [boxes_overlap $wall [widen [list $cx $cy $cx $cy] [expr {$reach + 2 * $dbu}]]]} {
        lappend near_walls $wall
      }
    }
    set candidates {}
    dict for {y row} $rows {
      lassign $row x0 site_width count orient height
      set dy [expr {abs($y + $height / 2 - $cy)}]
      if {$dy > $reach} {
        continue
      }
      foreach gap [row_gaps $rows $spans $y] {
        lassign $gap first last
        set low [expr {$first + 1}]
        set high [expr {$last - 1}]
        if {$high - $low < 3} {
          continue
        }
        set x_low [expr {$x0 + $low * $site_width}]
        set x_high [expr {$x0 + $high * $site_width}]
        set dx [expr {max(0, $x_low - $cx, $cx - $x_high)}]
        if {hypot($dx, $dy) > $reach} {
          continue
        }
        set start [expr {min($high, max($low, ($cx - $x0) / $site_width))}]
        set end_x [expr {$x0 + $start * $site_width + $site_width / 2}]
        set end_y [expr {$y + $height / 2}]
        set blocked 0
        foreach wall $near_walls {
          if {[segment_hits_box $cx $cy $end_x $end_y $wall]} {
            set blocked 1
            break
          }
        }
        if {$blocked} {
          continue
        }
        lappend candidates [list [expr {hypot($dx, $dy)}] $y $low $high $start $start]
      }
    }
    set candidates [lsort -real -index 0 $candidates]
    foreach cell $cells {
      lassign $cell master index width
      set placed 0
      for {set i 0} {$i < [llength $candidates]} {incr i} {
        lassign [lindex $candidates $i] distance y low high left right
        lassign [dict get $rows $y] x0 site_width count orient height
        set sites [expr {$width / $site_width}]
        set master_object [spare_master $master]
        # The reach holds for the centre of every cell, not only for the
        # gap's nearest site.
        set centre_y [expr {$y + $height / 2.0 - $cy}]
        set left_ok [expr {hypot($x0 + ($left - $sites / 2.0) * $site_width - $cx, $centre_y) <= $reach}]
        set right_ok [expr {hypot($x0 + ($right + $sites / 2.0) * $site_width - $cx, $centre_y) <= $reach}]
        if {$left == $right} {
          # An empty gap may start its run at any site, nearest the start
          # first.
          set site ""
          for {set offset 0} {$offset <= $high - $low} {incr offset} {
            foreach position [list [expr {$left + $offset}] [expr {$left - $offset}]] {
              if {$position < $low || $position + $sites > $high} {
                continue
              }
              if {hypot($x0 + ($position + $sites / 2.0) * $site_width - $cx, $centre_y) > $reach} {
                continue
              }
              if {![cell_hits_kept $kept $master_object [expr {$x0 + $position * $site_width}] $y $orient]} {
                set site $position
                break
              }
            }
            if {$site ne ""} {
              break
            }
          }
          if {$site eq ""} {
            continue
          }
          lset candidates $i 4 $site
          lset candidates $i 5 [expr {$site + $sites}]
        } elseif {$right_ok && $right + $sites <= $high && ![cell_hits_kept $kept $master_object [expr {$x0 + $right * $site_width}] $y $orient]} {
          set site $right
          lset candidates $i 5 [expr {$right + $sites}]
        } elseif {$left_ok && $left - $sites >= $low && ![cell_hits_kept $kept $master_object [expr {$x0 + ($left - $sites) * $site_width}] $y $orient]} {
          set site [expr {$left - $sites}]
          lset candidates $i 4 $site
        } else {
          continue
        }
        lappend spares [list $name $master $index [expr {$x0 + $site * $site_width}] $y $orient $site [expr {$site + $sites}]]
        set placed 1
        break
      }
      if {!$placed} {
        error "spare: group $name has no room for $master $index within reach of its point"
      }
    }
  }
  return $spares
}

# Packs each group on its own, within 6 um of its point where it fits and
# up to 16 um where walls, kept wires or banned sites leave too little room.
# Later groups keep clear of earlier ones.
proc pack_each {groups rows taken_spans banned {only {}} {walls {}} {kept {}}} {
  set spares {}
  foreach group $groups {
    set placed 0
    set group_only {}
    if {[dict exists $only [lindex $group 0]]} {
      set group_only [dict get $only [lindex $group 0]]
    }
    foreach reach {6.0 8.0 10.0 12.0 16.0} {
      if {![catch {pack_groups [list $group] $rows $taken_spans $banned $reach $group_only $walls $kept} packed]} {
        set placed 1
        break
      }
    }
    # Sites banned in earlier rounds may be tried again before giving up.
    if {!$placed && [dict exists $banned [lindex $group 0]]} {
      set unbanned [dict remove $banned [lindex $group 0]]
      foreach reach {6.0 8.0 10.0 12.0 16.0} {
        if {![catch {pack_groups [list $group] $rows $taken_spans $unbanned $reach $group_only $walls $kept} packed]} {
          set placed 1
          puts "spare: group [lindex $group 0] packed on sites banned before"
          break
        }
      }
    }
    # The flop has M2 shapes on five of the six tracks of its row, and the
    # kept M2 wires cover nearly every gap near some points. Where the
    # group does not fit whole, the flop alone may go up to 24 um out.
    if {!$placed} {
      set first_error $packed
      set cells {}
      foreach {master count} $::spare_mix {
        for {set index 0} {$index < $count} {incr index} {
          if {[llength $group_only] == 0 || [list $master $index] in $group_only} {
            lappend cells [list $master $index]
          }
        }
      }
      set rest [lsearch -all -inline -not -exact $cells {SDFHx1 0}]
      set flop [lsearch -all -inline -exact $cells {SDFHx1 0}]
      set packed {}
      set rest_placed [expr {[llength $rest] == 0}]
      set reach 0.0
      foreach rest_reach {6.0 8.0 10.0 12.0 16.0} {
        if {$rest_placed} {
          break
        }
        if {![catch {pack_groups [list $group] $rows $taken_spans $banned $rest_reach $rest $walls $kept} packed]} {
          set rest_placed 1
          set reach $rest_reach
        }
      }
      if {$rest_placed && [llength $flop] > 0} {
        set spans $taken_spans
        foreach spare $packed {
          lassign $spare - - - - y - first last
          dict lappend spans $y [list $first $last]
        }
        foreach flop_reach {16.0 20.0 24.0} {
          if {![catch {pack_groups [list $group] $rows $spans $banned $flop_reach $flop $walls $kept} flop_packed]} {
            lappend packed {*}$flop_packed
            set placed 1
            puts "spare: group [lindex $group 0] packed within $reach um of its point and its flop within $flop_reach um"
            break
          }
        }
      } elseif {$rest_placed} {
        set placed 1
      }
      if {!$placed} {
        error "spare: group [lindex $group 0] has no room within 16 um of its point, nor its flop within 24 um: $first_error"
      }
    } elseif {$reach > 6.0} {
      puts "spare: group [lindex $group 0] packed within $reach um of its point"
    }
    foreach spare $packed {
      lassign $spare - - - - y - first last
      dict lappend taken_spans $y [list $first $last]
    }
    lappend spares {*}$packed
  }
  return $spares
}

# Spare and tie instances, placed and not yet connected.
proc create_spares {spares} {
  set block [ord::get_db_block]
  set added {}
  foreach spare $spares {
    lassign $spare group name index x y orient
    set inst [odb::dbInst_create $block [spare_master $name] spare_${group}_${name}_${index}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  return $added
}

# Each group's tie net. Every input of a spare is on it, driven by the
# group's tie, and no output is connected.
proc connect_ties {added} {
  set block [ord::get_db_block]
  set ties {}
  foreach inst $added {
    regexp {^spare_([^_]+)_} [$inst getName] -> group
    if {![dict exists $ties $group]} {
      set net [$block findNet tie_$group]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block tie_$group]
        $net setSigType SIGNAL
      }
      dict set ties $group $net
    }
    set net [dict get $ties $group]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match *TIELOx1* [$inst getName]]} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
  }
  return [dict size $ties]
}

# Takes a group's cells and tie net out again.
proc remove_group {group} {
  set block [ord::get_db_block]
  set net [$block findNet tie_$group]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {[string match spare_${group}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# RECORDS
proc spare_insts {} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

proc write_spare_map {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set map [open $path w]
  puts $map [join {instance master group x_um y_um orient} \t]
  foreach name [lsort -dictionary [lmap inst [spare_insts] {$inst getName}]] {
    set inst [$block findInst $name]
    regexp {^spare_([^_]+)_} $name -> group
    lassign [$inst getLocation] x y
    puts $map [join [list $name [[$inst getMaster] getName] $group \
      [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient]] \t]
  }
  close $map
}

# The placed standard cell farthest from the centroid of its nearest
# group, as {distance cell group}.
proc farthest_cell {} {
  set centres {}
  foreach inst [spare_insts] {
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
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $farthest
}

proc write_moved {path moved} {
  set out [open $path w]
  dict for {group reason} $moved {
    puts $out "$group\t$reason"
  }
  close $out
}

# ACCESS
# A spare input is clear when one of its preferred access points has room
# for a V1 via without touching a kept M1 or M2 shape. The box is the via's
# landing widened by a little less than one track, so that a kept wire on
# the next track still passes.
proc blocked_inputs {added} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(1.0 * $dbu)}]
  set group_boxes {}
  foreach inst $added {
    regexp {^spare_([^_]+)_} [$inst getName] -> group
    set box [widen [box_list [$inst getBBox]] $reach]
    if {[dict exists $group_boxes $group]} {
      lassign [dict get $group_boxes $group] x0 y0 x1 y1
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
    }
    dict set group_boxes $group $box
  }
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [string match tie_* [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni {M1 M2 V1}} {
        continue
      }
      dict for {group box} $group_boxes {
        if {[boxes_overlap $box [lrange $shape 1 4]]} {
          dict lappend kept $group $shape
        }
      }
    }
  }
  set pins {}
  set inputs 0
  set clear 0
  set blocked_groups {}
  set sites {}
  foreach inst $added {
    regexp {^spare_([^_]+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr inputs
      set points [$iterm getPrefAccessPoints]
      set clear_points 0
      foreach point $points {
        lassign [$point getPoint] x y
        set landing [list [expr {$x - 45}] [expr {$y - 26}] [expr {$x + 45}] [expr {$y + 26}]]
        set pin_box [list [expr {$x - 26}] [expr {$y - 45}] [expr {$x + 26}] [expr {$y + 45}]]
        set hit 0
        foreach shape [dict_get_or $kept $group {}] {
          lassign $shape layer
          if {$layer in {M2 V1} && [boxes_overlap $landing [lrange $shape 1 4]]} {
            set hit 1
            break
          }
          if {$layer eq "M1" && [boxes_overlap $pin_box [lrange $shape 1 4]]} {
            set hit 1
            break
          }
        }
        if {!$hit} {
          incr clear_points
        }
      }
      if {$clear_points > 0} {
        incr clear
      } else {
        if {$group ni $blocked_groups} {
          lappend blocked_groups $group
        }
        set box [$inst getBBox]
        set row [dict get [site_rows] [$box yMin]]
        lassign $row row_x0 site_width
        lappend sites [list $group [$box yMin] [expr {([$box xMin] - $row_x0) / $site_width}] [expr {([$box xMax] - $row_x0) / $site_width}]]
      }
      lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] $group [llength $points] $clear_points]
    }
  }
  return [dict create pins $pins inputs $inputs clear $clear groups $blocked_groups sites $sites]
}

# WIRING FROM DEF
# The regular wiring of the named nets of a DEF is encoded into the same
# nets of the open database, which must have none. Returns the count of
# nets.
proc import_def_wiring {path names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set block [ord::get_db_block]
  set tech [$block getTech]
  set stream [open $path]
  set text [read $stream]
  close $stream
  set start [string first "\nNETS " $text]
  set stop [string first "\nEND NETS" $text]
  if {$start < 0 || $stop < 0} {
    error "spare: $path has no NETS section"
  }
  set count 0
  foreach entry [split [string range $text $start $stop] ";"] {
    if {![regexp {^\s*-\s+(\S+)\s} [string trimleft [regsub {^\nNETS[^\n]*\n} $entry ""]] -> name]} {
      continue
    }
    if {![dict exists $wanted $name]} {
      continue
    }
    dict unset wanted $name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "spare: net $name of $path is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      error "spare: net $name already has a wire"
    }
    set wiring [string first "+ ROUTED" $entry]
    if {$wiring < 0} {
      error "spare: net $name has no routed wiring in $path"
    }
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} [string range $entry $wiring end]]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set x ""
    set y ""
    set index 0
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      incr index
      if {$token eq "+"} {
        set token [lindex $tokens $index]
        incr index
        if {$token ne "ROUTED"} {
          error "spare: net $name has wiring of kind $token"
        }
        $encoder newPath [$tech findLayer [lindex $tokens $index]] ROUTED
        incr index
      } elseif {$token eq "NEW"} {
        $encoder newPath [$tech findLayer [lindex $tokens $index]] ROUTED
        incr index
      } elseif {$token eq "("} {
        set values {}
        while {[lindex $tokens $index] ne ")"} {
          lappend values [lindex $tokens $index]
          incr index
        }
        incr index
        lassign $values new_x new_y extension
        if {$new_x ne "*"} {
          set x $new_x
        }
        if {$new_y ne "*"} {
          set y $new_y
        }
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      } elseif {$token eq "RECT"} {
        set values [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]
        set index [expr {$index + 6}]
        $encoder addRect {*}$values
      } else {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "spare: via $token of net $name is not in the database"
          }
          $encoder addVia $via
        }
      }
    }
    $encoder end
    incr count
  }
  if {[dict size $wanted] > 0} {
    error "spare: $path has no wiring for [join [dict keys $wanted] {, }]"
  }
  return $count
}
