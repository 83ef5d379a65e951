set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir lib supply.tcl]
source [file join $flow_dir lib clock.tcl]
source [file join $flow_dir lib reroute.tcl]

set kit $::env(DBD_KIT)
if {[file normalize $platform_dir] ne [file normalize $kit/platform]} {
  error "failsafe: DBD_PLATFORM must be the updated platform $kit/platform, not $platform_dir"
}
set out_dir [file dirname $::env(DBD_OUT)]
set final [file rootname $::env(DBD_OUT)]
set_thread_count $::env(DBD_THREADS)

read_db $::env(DBD_IN)
read_platform_corners
set ::clock_tree_built 1
read_sdc $::env(DBD_SDC)
set_platform_rc
set_platform_dont_use
source $kit/dont_use_banned.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set db [ord::get_db]

# START
# Fill comes out now and goes back in after routing. Every other cell and
# the pins of every net are recorded, so that each change can be counted
# and only changed nets lose their wires.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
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
puts "failsafe: [dict size $start_cells] standard cells in [file tail $::env(DBD_IN)]"

set banned {}
set banned_file [open $kit/banned_cells.txt]
foreach line [split [read $banned_file] \n] {
  if {[llength $line] == 2} {
    dict set banned [lindex $line 0] [lindex $line 1]
  }
}
close $banned_file
if {[dict size $banned] == 0} {
  error "failsafe: $kit/banned_cells.txt lists no cell"
}

global_route -start_incremental

# NETLIST EDIT
# The edit names database nets as net:NAME and its own as new:NAME. Its
# lines are split at tabs, because the names carry escaped brackets.
proc edit_net {reference} {
  set block [ord::get_db_block]
  if {![regexp {^(net|new):(.+)$} $reference -> kind name]} {
    error "failsafe: cannot read net reference $reference"
  }
  set net [$block findNet $name]
  if {$kind eq "net" && $net eq "NULL"} {
    error "failsafe: net $name of the edit is not in the database"
  }
  if {$kind eq "new" && $net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc new_cell {master_name name} {
  global banned db block
  if {[dict exists $banned $master_name]} {
    error "failsafe: the edit asks for $master_name, which the kit bans"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "failsafe: no cell $master_name"
  }
  return [odb::dbInst_create $block $master $name]
}

set added {}
set rewired {}
set old_nets {}
set new_flops {}
set edit_file [open $::env(DBD_EDIT)]
foreach line [split [read $edit_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  set kind [lindex $fields 0]
  set name [lindex $fields 1]
  switch $kind {
    cell {
      set inst [new_cell [lindex $fields 2] $name]
      foreach field [lrange $fields 3 end] {
        if {[regexp {^(\w+)=(\S+)$} $field -> pin reference]} {
          [$inst findITerm $pin] connect [edit_net $reference]
        }
      }
      lappend added $inst
    }
    flop {
      set inst [new_cell [lindex $fields 2] $name]
      foreach field [lrange $fields 3 end] {
        if {[regexp {^(D|QN)=(\S+)$} $field -> pin reference]} {
          [$inst findITerm $pin] connect [edit_net $reference]
        } elseif {[regexp {^gate=(\S+)$} $field -> gate_name]} {
          set gate [$block findInst $gate_name]
          if {$gate eq "NULL"} {
            error "failsafe: clock gate $gate_name is not in the database"
          }
          dict set new_flops $name $gate
        }
      }
      lappend added $inst
    }
    register {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "failsafe: register $name is not in the database"
      }
      regexp {^D=(\S+)$} [lindex $fields 2] -> reference
      set d [$inst findITerm D]
      lappend old_nets [$d getNet]
      $d disconnect
      $d connect [edit_net $reference]
      dict set rewired $name D
    }
    default {
      error "failsafe: cannot read edit line $line"
    }
  }
}
close $edit_file
puts "failsafe: [llength $added] cells added, [dict size $rewired] registers take their new cones"

# SWEEP
# Cells of the old cones that nothing reads any more are removed, back to
# the first cell that something else still reads.
set swept {}
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[$block findNet [$net getName]] eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
set swept_file [open $out_dir/swept_cells.txt w]
foreach name [lsort $swept] {
  puts $swept_file $name
}
close $swept_file
puts "failsafe: [llength $swept] cells of the old cones swept"

# SCAN CHAINS
proc read_chains {path} {
  set chains {}
  set header ""
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) domain (\S+) length (\d+) in (\S+) out (\S+)$} $line -> index domain]} {
      set header $index
      dict set chains $index [dict create domain $domain members {} line $line]
    } elseif {[regexp {^  (\S+)$} $line -> member]} {
      dict with chains $header {
        lappend members $member
      }
    } elseif {$line ne "" && ![string match "exempt *" $line]} {
      error "failsafe: cannot read chain line $line"
    }
  }
  close $file
  return $chains
}

# The chained flop nearest to x y on the tree of gate, in one of the
# shortest clk_core chains, so that the chains stay within one flop of each
# other. Returns its distance, chain, position and instance.
proc chain_neighbour {chains gate x y} {
  set block [ord::get_db_block]
  set tree [clock_subtree_nets [[$gate findITerm GCLK] getNet]]
  set shortest ""
  dict for {index chain} $chains {
    set length [llength [dict get $chain members]]
    if {[dict get $chain domain] eq "clk_core" && ($shortest eq "" || $length < $shortest)} {
      set shortest $length
    }
  }
  set best ""
  dict for {index chain} $chains {
    if {[dict get $chain domain] ne "clk_core" || [llength [dict get $chain members]] != $shortest} {
      continue
    }
    set position 0
    foreach member [dict get $chain members] {
      set inst [$block findInst $member]
      if {$inst eq "NULL"} {
        error "failsafe: chain $index lists $member, which is not in the database"
      }
      if {[lsearch -exact $tree [[$inst findITerm CLK] getNet]] >= 0} {
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $index $position $inst]
        }
      }
      incr position
    }
  }
  if {$best eq ""} {
    error "failsafe: no chained flop on the tree of [$gate getName] in the shortest chains"
  }
  return $best
}

set chains [read_chains $::env(DBD_CHAINS)]
set chain_file [open $::env(DBD_CHAINS)]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file

# PLACEMENT
# Each new cell starts at the mean of its placed loads, the cone's last
# cells beside their registers and the others beside the cells they feed.
# A new flop then goes beside the chained flop on its clock gate's tree
# that is nearest to that start, whose clock leaf it will share, and the
# cells are placed again around it. Only the new cells are legalized.
proc connected_locations {inst placed outputs} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal] != $outputs} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [dict exists $placed [$peer getName]] && [$other isOutputSignal] != $outputs} {
        lappend points [dict get $placed [$peer getName]]
      }
    }
  }
  return $points
}

proc place_by_loads {cells placed} {
  set waiting $cells
  for {set pass 0} {[llength $waiting] > 0 && $pass <= 2 * [llength $cells] + 1} {incr pass} {
    set still {}
    foreach inst $waiting {
      set points [connected_locations $inst $placed 1]
      if {[llength $points] == 0 && $pass > [llength $cells]} {
        set points [connected_locations $inst $placed 0]
      }
      if {[llength $points] == 0} {
        lappend still $inst
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] [list $x $y]
    }
    set waiting $still
  }
  if {[llength $waiting] > 0} {
    error "failsafe: no placed neighbour found for [lmap inst $waiting {$inst getName}]"
  }

  # A cell placed from its first placed load moves to the mean of them all.
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $cells {
      set points [connected_locations $inst $placed 1]
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      $inst setLocation $x $y
      dict set placed [$inst getName] [list $x $y]
    }
  }
  return $placed
}

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED} && $inst ni $added} {
    dict set fixed [$inst getName] [$inst getLocation]
  }
}
set placed [place_by_loads $added $fixed]
set neighbours_of {}
set logic {}
dict for {name gate} $new_flops {
  set flop [$block findInst $name]
  set neighbour [chain_neighbour $chains $gate {*}[$flop getLocation]]
  dict set neighbours_of $name $neighbour
  $flop setLocation {*}[[lindex $neighbour 3] getLocation]
  dict set fixed $name [$flop getLocation]
}
foreach inst $added {
  if {![dict exists $new_flops [$inst getName]]} {
    lappend logic $inst
  }
}
place_by_loads $logic $fixed

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts "failsafe: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# CLOCK AND SCAN
# The new flop follows its neighbour in the chain and takes its clock leaf
# and scan enable, so that the shift path between them stays on one leaf.
set stitched {}
dict for {name gate} $new_flops {
  set flop [$block findInst $name]
  lassign [dict get $neighbours_of $name] distance index position before
  set leaf [[$before findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf

  set members [dict get $chains $index members]
  if {$position + 1 < [llength $members]} {
    set after_pin [[$block findInst [lindex $members $position+1]] findITerm SI]
  } else {
    set after_pin [[$block findInst scan_out_gate_$index] findITerm A]
  }
  set shift_net [$after_pin getNet]
  $after_pin disconnect
  $after_pin connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $shift_net
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  dict set rewired [[$after_pin getInst] getName] [[$after_pin getMTerm] getName]
  dict set chains $index members [linsert $members $position+1 $name]
  lappend stitched "$name clock [$leaf getName] chain $index after [$before getName]"
  puts "failsafe: $name on [$leaf getName] of [$gate getName], chain $index after [$before getName],\
    [expr {$distance / 1000.0}] um from the start of its loads"
}

# The chain list of the new database, with each chain's new length.
set chain_out [open $out_dir/scan_chains.txt w]
dict for {index chain} $chains {
  regsub {length \d+} [dict get $chain line] "length [llength [dict get $chain members]]" header
  puts $chain_out $header
  foreach member [dict get $chain members] {
    puts $chain_out "  $member"
  }
}
foreach line $chain_lines {
  if {[string match "exempt *" $line]} {
    puts $chain_out $line
  }
}
close $chain_out

# INCREMENTAL ROUTING
# Nets whose pins changed lose their wires, and so do the signal nets of
# the cells that abut a new cell, whose pin access the router works out
# again. Their clock nets keep their wires, so the tree keeps its delays.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
}
set neighbours 0
foreach net [neighbour_nets $added 0.0] {
  if {[$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK" && ![dict exists $rerouted [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    dict set rerouted [$net getName] 1
    incr neighbours
  }
}
puts "failsafe: [dict size $rerouted] nets routed again, $neighbours of them on neighbouring cells"
global_route -end_incremental -congestion_report_file $out_dir/failsafe_congestion.rpt
write_db $out_dir/6_failsafe_legalized.odb

set attempts [detailed_route_again 3 \
  -output_drc $out_dir/failsafe_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1]
puts "failsafe: detailed routing finished in attempt $attempts"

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
set moved 0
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
    incr moved
  }
}
set markers 0
set drc_file [open $out_dir/failsafe_route_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc_file
set banned_count 0
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    incr banned_count
  }
}

set summary [open $out_dir/failsafe_edit.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [expr {[dict size $start_cells] - $present}]"
puts $summary "cells_swept [llength $swept]"
puts $summary "cells_rewired [dict size $rewired]"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "nets_rerouted [dict size $rerouted]"
puts $summary "neighbour_nets $neighbours"
puts $summary "route_attempts $attempts"
puts $summary "route_markers $markers"
puts $summary "banned_instances $banned_count"
dict for {name pin} $rewired {
  puts $summary "rewired $name/$pin"
}
foreach line $stitched {
  puts $summary "stitched $line"
}
close $summary
if {$banned_count > 0} {
  error "failsafe: $banned_count banned instances in the database"
}

# VIEWS
# Extraction follows in a session of its own.
write_def $final.def
write_verilog $final.v
write_db $final.tmp.odb
file rename -force $final.tmp.odb $::env(DBD_OUT)
