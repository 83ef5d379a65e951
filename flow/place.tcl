set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir lib supply.tcl]

set build $::env(DBD_BUILD)
set_thread_count $::env(DBD_THREADS)
set step all
if {[info exists ::env(DBD_PLACE_STEP)]} {
  set step $::env(DBD_PLACE_STEP)
}
if {$step ni {global detail all}} {
  error "DBD_PLACE_STEP must be global, detail or all, not '$step'"
}

read_db $::env(DBD_IN)
read_platform_liberty
read_sdc $::env(DBD_SDC)
set_platform_rc
set_platform_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
if {$step in {global all}} {
  source [file join $flow_dir scan_swap.tcl]
  global_connect

  # ROOT CLOCK GATES
  # The unit gates are fixed in a row beside the clock ports, so that the
  # port reaches each of them over a short wire. Their enables are registered
  # and have most of a cycle to cross the die. Each drives a whole unit's
  # trunk, so it takes the strongest gate of the same function.
  set block [ord::get_db_block]
  set entry_x [[[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox] xCenter]
  set rows [$block getRows]
  set row [lindex $rows 3]
  set site [[$row getSite] getWidth]
  set row_x [lindex [$row getOrigin] 0]
  set row_y [lindex [$row getOrigin] 1]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match u_clock_ctrl/* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
  set root_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
  foreach inst $gates {
    $inst swapMaster $root_gate
  }
  set pitch [expr {[[[lindex $gates 0] getMaster] getWidth] + 4 * $site}]
  set x [expr {$entry_x - [llength $gates] * $pitch / 2}]
  set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
  foreach inst $gates {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $pitch}]
  }
  puts "place: [llength $gates] root clock gates fixed at the clock entry, row y [expr {$row_y / 1000.0}] um"

  set density 0.68
  if {[info exists ::env(DBD_PLACE_DENSITY)]} {
    set density $::env(DBD_PLACE_DENSITY)
  }

  # Timing-driven placement took 13 minutes of the CI budget on the full
  # netlist and gained 2 ps after repair, so it is left to DBD_PLACE_TIMING=1.
  set mode -routability_driven
  if {[info exists ::env(DBD_PLACE_TIMING)] && $::env(DBD_PLACE_TIMING)} {
    lappend mode -timing_driven
  }
  global_placement {*}$mode -density $density

  source [file join $flow_dir scan_stitch.tcl]

  # Legalize at once, so that the database after this step is legal too.
  detailed_placement
  check_placement -verbose
  global_connect
  check_supply_connections

  # Every endpoint must be constrained before the design goes further.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
  set unconstrained [string trim [sta::redirect_string_end]]
  if {$unconstrained ne ""} {
    set report [open $build/place_check_setup.rpt w]
    puts $report $unconstrained
    close $report
    puts $unconstrained
    error "check_setup found unconstrained or unclocked endpoints, see $build/place_check_setup.rpt"
  }
}

# REPAIR AND LEGALIZATION
if {$step in {detail all}} {
  estimate_parasitics -placement
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

  # INPUT BUFFERS UNDER CASE ANALYSIS
  # buffer_ports passes over inputs that the constraints hold constant, the
  # scan and test ports among them. Each gets its buffer beside its pin.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_core clk_reg} || $net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin] + 1000), [$core xMax] - 1000) / $dbu}]
    set y [expr {min(max([$box yCenter], [$core yMin] + 1000), [$core yMax] - 1000) / $dbu}]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
      -buffer_name input_case_$added -net_name input_case_net_$added
    incr added
  }
  puts "place: $added input ports under case analysis buffered"

  # The functional constraints may hold scan_en and test_mode constant, and
  # repair leaves constant nets alone. Their trees are built with the case
  # analysis lifted, and the constraints are read again afterwards.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  read_sdc $::env(DBD_SDC)
  repair_timing -setup -setup_margin 20 -repair_tns 100
  detailed_placement
  global_connect
  check_supply_connections
  check_placement -verbose

  estimate_parasitics -placement
  set report $build/place.rpt
  sta::redirect_file_begin $report
  puts "Placed design, slow corner, placement parasitics"
  report_wns
  report_tns
  report_worst_slack -max
  report_design_area
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  write_def [file rootname $::env(DBD_OUT)].def
}

write_db $::env(DBD_OUT)
