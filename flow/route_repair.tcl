set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir lib supply.tcl]
source [file join $flow_dir lib clock.tcl]
source [file join $flow_dir lib netlist.tcl]

set build $::env(DBD_BUILD)
set_thread_count $::env(DBD_THREADS)

read_db $::env(DBD_IN)
read_platform_corners
set ::clock_tree_built 1
read_sdc $::env(DBD_SDC)
set_platform_rc
set_platform_dont_use
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# PARASITICS
# The routing stage's extraction annotates every routed net, and placement
# estimates stand in for the nets that the repairs change. Extraction in
# this session would drop the router's patches from the wires kept.
# Each repair leaves the estimator with nets to update, which stops the next
# one (EST-0104), so the parasitics are set again before each.
proc set_parasitics {} {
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

# A database that already meets setup with the kit update's 20 ps, hold
# and the slew and capacitance limits is passed on as it is. The router
# stopped on a pin without an access point (DRT-1231) when it was run again
# on the routed database of run full-2, on nets that had kept their wires.
if {[sta::worst_slack -max -corner SS] >= 20.0 && [sta::worst_slack -min -corner SS] >= 0.0 &&
    [sta::worst_slack -min -corner FF] >= 0.0 && [sta::max_slew_violation_count] == 0 &&
    [sta::max_capacitance_violation_count] == 0} {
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
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set net_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_before [$net getName] [net_pins $net]
  }
}

# REPAIRS
# The last slew, setup and hold misses of the routed database are repaired
# on extracted parasitics, with the scan ports released as in the routing
# stage. Setup keeps 20 ps for the kit update's wire capacitance.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_in*]
repair_design -slew_margin 10 -cap_margin 10
set_parasitics
repair_timing -setup -setup_margin 22 -repair_tns 100 -max_buffer_percent 2
set_parasitics
repair_timing -hold -hold_margin 4 -max_buffer_percent 2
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
detailed_route \
  -output_drc $build/route_repair_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

report_stage "after repair, placement estimates on the changed nets"
write_db $::env(DBD_OUT)
