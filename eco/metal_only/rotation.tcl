set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir lib reroute.tcl]

set kit $::env(DBD_KIT)
if {[file normalize $platform_dir] ne [file normalize $kit/platform]} {
  error "rotation: DBD_PLATFORM must be the updated platform $kit/platform, not $platform_dir"
}
set out_dir [file dirname $::env(DBD_OUT)]
set final [file rootname $::env(DBD_OUT)]
set_thread_count $::env(DBD_THREADS)

read_db $::env(DBD_IN)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START
# Every cell, fill included, keeps its master and place, and the pins of
# every net are recorded, so that only changed nets lose their wires.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}
puts "rotation: [dict size $start_cells] cells in [file tail $::env(DBD_IN)]"

global_route -start_incremental

# ECO NETLIST
# One cell a line, as MASTER NAME (.PIN(SIGNAL), ...); a signal is a port
# of the module, rotation_n[i] and length_n[i] in, rotation_used_n[i] out,
# or a wire of its own.
set gates {}
set eco_file [open $::env(DBD_ECO_NETLIST)]
foreach line [split [read $eco_file] \n] {
  if {[regexp {^\s*(\S+_ASAP7_75t_R)\s+(\w+)\s*\((.*)\);} $line -> master name pins]} {
    set connections {}
    foreach {- pin signal} [regexp -all -inline {\.(\w+)\(([^)]+)\)} $pins] {
      dict set connections $pin [string trim $signal]
    }
    lappend gates [list $name $master $connections]
  }
}
close $eco_file
if {[llength $gates] == 0} {
  error "rotation: no cell in $::env(DBD_ECO_NETLIST)"
}
puts "rotation: [llength $gates] cells in [file tail $::env(DBD_ECO_NETLIST)]"

# ANCHORS
# The counter flops of the ingest and the ROT_LEN_M1 flops of the register
# file, found by their register names, drive the module's inputs from QN.
proc register_bit {pattern bit} {
  set block [ord::get_db_block]
  # Database names keep the escaped brackets of the netlist.
  set prefix "${pattern}\\\[${bit}\\\]\$_"
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "rotation: [llength $found] flops match $pattern\[$bit\]"
  }
  set output [[lindex $found 0] findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "rotation: [[lindex $found 0] getName] has no QN net"
  }
  return [$output getNet]
}
set signals {}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set signals rotation_n\[$bit\] [register_bit u_ingest/rotation $bit]
  dict set signals length_n\[$bit\] [register_bit u_regs/cfg $bit]
}

# The loads of each counter bit that move to the module's output: every
# pin on the QN net but the scan input of the next flop in its chain.
set moved_loads {}
for {set bit 0} {$bit < 6} {incr bit} {
  set net [dict get $signals rotation_n\[$bit\]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    error "rotation: [$net getName] has no functional load"
  }
  dict set moved_loads $bit $loads
}

# SPARES
# A spare is free when every input is on its group's tie net and its
# output is open.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_([^_]+)_[0-9]+$} [$inst getName] -> group short]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      set open [expr {$open && $net eq "NULL"}]
    } else {
      set open [expr {$open && $net ne "NULL" && [$net getName] eq "tie_$group"}]
    }
  }
  if {$open && [[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_R"} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
# Only the twelve nearest of each master to the counter take part.
set xs {}
set ys {}
dict for {signal net} $signals {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
dict for {master insts} $free {
  set ranked [lsort -real -index 0 [lmap inst $insts {
    lassign [$inst getLocation] x y
    list [expr {hypot($x - $centre_x, $y - $centre_y)}] $inst
  }]]
  dict set free $master [lmap entry [lrange $ranked 0 11] {lindex $entry 1}]
  puts [format "rotation: %d free spares of %s, the nearest %.1f um from the counter and length flops" \
    [llength $insts] $master [expr {[lindex $ranked 0 0] / $dbu}]]
}

# PLACE OF EACH SIGNAL
# A database net stands at its driver and its loads, a module signal at
# the spare that drives it and the spares that it drives. The cost of an
# assignment is the half perimeter of every signal's box.
set fixed_points {}
dict for {signal net} $signals {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend fixed_points $signal [pin_centre $iterm]
    }
  }
}
for {set bit 0} {$bit < 6} {incr bit} {
  foreach iterm [dict get $moved_loads $bit] {
    dict lappend fixed_points rotation_used_n\[$bit\] [pin_centre $iterm]
  }
}
proc signal_cost {signal assignment} {
  global gates fixed_points
  set points [expr {[dict exists $fixed_points $signal] ? [dict get $fixed_points $signal] : {}}]
  foreach gate $gates {
    lassign $gate name master connections
    if {![dict exists $assignment $name]} {
      continue
    }
    if {$signal in [dict values $connections]} {
      lappend points [[dict get $assignment $name] getLocation]
    }
  }
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc gate_cost {gate assignment} {
  set total 0
  foreach signal [lsort -unique [dict values [lindex $gate 2]]] {
    set total [expr {$total + [signal_cost $signal $assignment]}]
  }
  return $total
}

# Each cell in netlist order takes the free spare of its master that adds
# least, and three passes then move each cell to the spare that lowers
# its cost, among those free or held by a cell of the same master.
set assignment {}
set taken {}
foreach gate $gates {
  lassign $gate name master connections
  if {![dict exists $free $master]} {
    error "rotation: no free spare of $master for $name"
  }
  set best ""
  set best_cost 1e30
  foreach inst [dict get $free $master] {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    dict set assignment $name $inst
    set cost [gate_cost $gate $assignment]
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "rotation: every spare of $master is taken, $name has none"
  }
  dict set assignment $name $best
  dict set taken [$best getName] $name
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach gate $gates {
    lassign $gate name master connections
    set here [dict get $assignment $name]
    foreach inst [dict get $free $master] {
      set other [expr {[dict exists $taken [$inst getName]] ? [dict get $taken [$inst getName]] : ""}]
      set trial $assignment
      dict set trial $name $inst
      if {$other ne ""} {
        dict set trial $other $here
      }
      set before [gate_cost $gate $assignment]
      set after [gate_cost $gate $trial]
      if {$other ne ""} {
        set other_gate [lsearch -inline -index 0 $gates $other]
        set before [expr {$before + [gate_cost $other_gate $assignment]}]
        set after [expr {$after + [gate_cost $other_gate $trial]}]
      }
      if {$after < $before} {
        set assignment $trial
        dict unset taken [$here getName]
        if {$other ne ""} {
          dict set taken [$here getName] $other
        }
        dict set taken [$inst getName] $name
        set here $inst
      }
    }
  }
}

# EDIT
# The chosen spares leave their tie nets for the module's signals, and
# the counter's loads move to the module's outputs. dont_touch is lifted
# for the edit alone.
proc signal_net {signal} {
  global signals block
  if {![dict exists $signals $signal]} {
    set name eco_rot_[string map {[ "" ] ""} $signal]
    if {[$block findNet $name] ne "NULL"} {
      error "rotation: net $name is already in the database"
    }
    dict set signals $signal [odb::dbNet_create $block $name]
  }
  return [dict get $signals $signal]
}
# The tie nets are dont_touch too, and get it back after routing.
set used {}
set tie_nets {}
foreach gate $gates {
  lassign $gate name master connections
  set inst [dict get $assignment $name]
  $inst setDoNotTouch 0
  dict for {pin signal} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "rotation: $master has no pin $pin"
    }
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      dict set tie_nets [$tie getName] $tie
      $iterm disconnect
    }
    $iterm connect [signal_net $signal]
  }
  $inst setDoNotTouch 1
  lappend used [list $name [$inst getName] {*}[$inst getLocation]]
}
for {set bit 0} {$bit < 6} {incr bit} {
  set net [signal_net rotation_used_n\[$bit\]]
  foreach iterm [dict get $moved_loads $bit] {
    $iterm disconnect
    $iterm connect $net
  }
}
dict for {signal net} $signals {
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  if {$drivers != 1} {
    error "rotation: net [$net getName] of $signal has $drivers drivers"
  }
}

# Checked before routing: the edited netlist's next-state functions
# against the resynthesized RTL's, by random simulation.
set dump $out_dir/rotation_edited.tsv
set out [open $dump w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] \t]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  puts $out [join [list inst [$inst getName] [$master getName] {*}[$inst getLocation]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $out [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] [$net getName] [$net getSigType]] \t]
  }
}
close $out
puts [exec $::env(DBD_PYTHON) $::env(DBD_CHECK) --start $::env(DBD_START_NETLIST) --new $::env(DBD_NEW_NETLIST) \
  --edited $dump --liberty $platform_dir/lib/NLDM --registers $::env(DBD_REGISTERS) 2>@1]

# INCREMENTAL ROUTING
# Nets whose pins changed lose their wires: the counter and length nets,
# the module's own nets and the tie nets of the groups used. Every other
# wire is kept.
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
puts "rotation: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $out_dir/rotation_congestion.rpt
set attempts [detailed_route_again 3 \
  -output_drc $out_dir/rotation_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1]
puts "rotation: detailed routing finished in attempt $attempts"
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# CHANGES
# A metal-only change adds, removes, moves and resizes nothing.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "added $name"
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [list $master $x $y $orient]} {
    lappend changed "changed $name"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}
set markers 0
set drc_file [open $out_dir/rotation_route_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc_file

set summary [open $out_dir/rotation_edit.txt w]
puts $summary "spares_used [llength $used]"
puts $summary "cells_changed [llength $changed]"
puts $summary "nets_rerouted [dict size $rerouted]"
puts $summary "route_attempts $attempts"
puts $summary "route_markers $markers"
foreach entry $used {
  lassign $entry name spare x y
  puts $summary [format "spare %s %s %.3f %.3f" $name $spare [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
for {set bit 0} {$bit < 6} {incr bit} {
  foreach iterm [dict get $moved_loads $bit] {
    puts $summary "moved rotation_n\[$bit\] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
foreach name [lsort [dict keys $rerouted]] {
  puts $summary "rerouted $name"
}
close $summary
if {[llength $changed] > 0} {
  error "rotation: the cells changed: [lrange $changed 0 9]"
}
if {$markers > 0} {
  error "rotation: $markers detailed-route markers"
}

# VIEWS
# Extraction follows in a session of its own.
write_def $final.def
write_verilog $final.v
write_db $final.tmp.odb
file rename -force $final.tmp.odb $::env(DBD_OUT)
