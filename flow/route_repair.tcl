set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir lib supply.tcl]
source [file join $flow_dir lib clock.tcl]
source [file join $flow_dir lib netlist.tcl]
source [file join $flow_dir lib reroute.tcl]

set build $::env(DBD_BUILD)
set_thread_count $::env(DBD_THREADS)

read_db $::env(DBD_IN)
read_platform_corners
set ::clock_tree_built 1
read_sdc $::env(DBD_SDC)
set_platform_rc
set_platform_dont_use
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
set_wire_rc -clock -layer M6

set block [ord::get_db_block]

# PARASITICS
# The routing stage's extraction annotates every routed net, and placement
# estimates stand in for the nets that the repairs change. Extraction in
# this session would drop the router's patches from the wires kept.
# Each repair leaves the estimator with nets to update, which stops the next
# one (EST-0104), so the parasitics are set again before each.
# Nets that the repairs change are renamed first, so that the routed
# parasitics are read only for nets that are still as routed.
proc set_parasitics {} {
  if {[info exists ::net_before]} {
    puts "route repair: [rename_changed_nets $::net_before] changed nets left to placement estimates"
  }
  estimate_parasitics -placement
  read_spef [file rootname $::env(DBD_IN)].spef
}
set_parasitics

proc report_stage {title} {
  puts "route repair: $title"
  foreach corner {SS FF} {
    puts [format "route repair:   %s setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts "route repair:   slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
  dict for {clock figures} [clock_sink_summary SS] {
    lassign $figures count earliest latest mean
    puts [format "route repair:   %s %d sinks, arrival %.1f to %.1f ps, mean %.1f" $clock $count $earliest $latest $mean]
  }
}

report_stage "routed database, extracted"

# AIMS
# The clock tree was balanced on placement estimates. Extraction moves its
# branches by different amounts (run full-2: the early units 15 to 26 ps
# earlier, lanes 0 to 3 not at all), so it is balanced again here, on the
# extracted parasitics: leaf nets whose earliest sink arrives more than
# skew_aim before the latest clk_core sink get a buffer at their head. The
# aim keeps 8 ps of the 80 ps limit for the estimate that stands in for the
# padded nets until the final extraction. The register clock's root then
# takes buffers until its mean is within reg_gap_aim of the core clock's
# (limit 20 ps).
set skew_aim 72.0
set reg_gap_aim 8.0
set pad_delay 35.0
set pad_cell BUFx4_ASAP7_75t_L

# Output ports that meet logic with no buffer between. buffer_ports in the
# placement stage passes over outputs that the functional constraints hold
# constant (scan_out).
proc unbuffered_outputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    if {![regexp {^BUF} [[$driver getMaster] getName]] || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc clock_balance {} {
  set summary [clock_sink_summary SS]
  lassign [dict get $summary clk_core] count earliest latest mean
  lassign [dict get $summary clk_reg] reg_count reg_earliest reg_latest reg_mean
  return [list [expr {$latest - $earliest}] $latest [expr {$mean - $reg_mean}]]
}

# ROOT GATES
# The clk_core port drives the six root gates of the core clock, and the
# port's driver, the SDC's driving cell, slows with their load: an ICGx8DC
# has 5.7 fF of clock pin, an ICGx5 2.1 fF. Only the gate above the latest
# sink needs the strong drive. On the routed database of run full-3, with
# the other five at ICGx5 the latest sink arrived 18.9 ps earlier (346.4 to
# 327.5 ps, extracted), with setup unchanged.
set root_small ICGx5_ASAP7_75t_L
proc oversized_root_gates {} {
  global root_small
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set latest_pin ""
  set latest ""
  foreach pin [clock_sink_pins] {
    lassign [sink_arrival $pin SS] clock time
    if {$clock eq "clk_core" && ($latest eq "" || $time > $latest)} {
      set latest $time
      set latest_pin $pin
    }
  }
  set keep ""
  foreach cell [clock_path_cells [sta::sta_to_db_pin $latest_pin]] {
    if {[string match u_clock_ctrl/* [$cell getName]]} {
      set keep $cell
    }
  }
  if {$keep eq ""} {
    error "no root gate above the latest clk_core sink [get_full_name $latest_pin]"
  }
  set gates {}
  foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match u_clock_ctrl/* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] &&
        $inst ne $keep && [[$inst getMaster] getName] ne $root_small} {
      lappend gates $inst
    }
  }
  return $gates
}

set outputs [unbuffered_outputs]
set root_gates [oversized_root_gates]
puts "route repair: [llength $root_gates] root gates to take $root_small: [lmap g $root_gates {$g getName}]"
lassign [clock_balance] skew latest reg_gap
puts [format "route repair: %d unbuffered outputs, clk_core skew %.1f ps (aim %.0f), clk_reg mean %.1f ps ahead (aim %.0f)" \
  [llength $outputs] $skew $skew_aim $reg_gap $reg_gap_aim]

# A database that already meets setup with the kit update's 20 ps, hold,
# the slew and capacitance limits and the clock aims, with every output
# buffered, is passed on as it is.
if {[sta::worst_slack -max -corner SS] >= 20.0 && [sta::worst_slack -min -corner SS] >= 0.0 &&
    [sta::worst_slack -min -corner FF] >= 0.0 && [sta::max_slew_violation_count] == 0 &&
    [sta::max_capacitance_violation_count] == 0 && [llength $outputs] == 0 && [llength $root_gates] == 0 &&
    $skew <= $skew_aim && abs($reg_gap) <= $reg_gap_aim} {
  puts "route repair: nothing to repair, the routed database is passed on"
  write_db $::env(DBD_OUT)
  exit
}
remove_fillers
set_parasitics

# CELLS BEFORE REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set net_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_before [$net getName] [net_pins $net]
  }
}

# Incremental global routing follows every edit from here on.
global_route -start_incremental

# OUTPUT BUFFERS
# Each unbuffered output gets a buffer beside its pin.
set core [$block getCoreArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set index 0
foreach bterm $outputs {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + 1000), [$core xMax] - 1000) / $dbu}]
  set y [expr {min(max([$box yCenter], [$core yMin] + 1000), [$core yMax] - 1000) / $dbu}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name output_route_$index -net_name output_route_net_$index
  incr index
}
puts "route repair: $index output ports buffered"
set_parasitics

# The root gates keep their place.
set small_master [[ord::get_db] findMaster $root_small]
foreach inst $root_gates {
  $inst swapMaster $small_master
}
set_parasitics
lassign [clock_balance] skew latest reg_gap
puts [format "route repair: root gates resized, clk_core skew %.1f ps, latest %.1f ps, clk_reg mean %.1f ps ahead" $skew $latest $reg_gap]

# CLOCK BALANCE
set floor [expr {$latest - $skew_aim}]
for {set round 0} {$round < 2} {incr round} {
  set padded [pad_leaves_to_floor clk_core $floor $latest $pad_delay $pad_cell clkbuf_route_pad]
  set_parasitics
  puts "route repair: $padded clk_core leaf nets padded, floor [format %.1f $floor] ps"
  if {$padded == 0} {
    break
  }
}
set port_box [[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox]
for {set round 0} {$round < 3} {incr round} {
  lassign [clock_balance] skew latest reg_gap
  if {$reg_gap <= $reg_gap_aim} {
    break
  }
  set root_net [[$block findBTerm clk_reg] getNet]
  insert_buffer -net [$root_net getName] -buffer_cell $pad_cell \
    -location [list [expr {[$port_box xCenter] / $dbu + 1.0}] [expr {[$core yMin] / $dbu + 1.5 + $round * 0.27}]] \
    -buffer_name clkbuf_reg_route_pad_$round -net_name clknet_reg_route_pad_$round
  set_parasitics
  puts [format "route repair: clk_reg mean %.1f ps ahead, a buffer added at its root" $reg_gap]
}
report_stage "after clock balance and output buffers, placement estimates on the changed nets"

# REPAIRS
# The last slew, setup and hold misses are repaired on extracted
# parasitics, with the scan ports released as in the routing stage. Setup
# keeps 20 ps for the kit update's wire capacitance.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_in*]
repair_design -slew_margin 10 -cap_margin 10
set_parasitics
repair_timing -setup -setup_margin 22 -repair_tns 100 -max_buffer_percent 2
set_parasitics
repair_timing -hold -hold_margin 6 -max_buffer_percent 2
read_sdc $::env(DBD_SDC)

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# INCREMENTAL ROUTING
# Nets on new, resized or moved cells, and nets whose pins changed, lose
# their wires. The rest keep them.
set added 0
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $before $name]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net])} {
    dict set rerouted $name $net
  }
}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $before $name]} {
    lappend changed_insts $inst
  }
}
set neighbours 0
foreach net [neighbour_nets $changed_insts 0.0] {
  if {![dict exists $rerouted [$net getName]]} {
    dict set rerouted [$net getName] $net
    incr neighbours
  }
}
puts "route repair: $neighbours nets of neighbouring cells routed again too"
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route repair: $added cells added, $changed resized or moved, [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $build/route_repair_congestion.rpt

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

# DETAILED ROUTE
set attempts [detailed_route_again 3 \
  -output_drc $build/route_repair_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1]
puts "route repair: detailed routing finished in attempt $attempts"

report_stage "after repair, placement estimates on the changed nets"
write_db $::env(DBD_OUT)
