set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir lib supply.tcl]
source [file join $flow_dir lib clock.tcl]
source [file join $flow_dir lib reroute.tcl]
source [file join $flow_dir eco_repair.tcl]

set kit $::env(DBD_KIT)
if {[file normalize $platform_dir] ne [file normalize $kit/platform]} {
  error "eco: DBD_PLATFORM must be the updated platform $kit/platform, not $platform_dir"
}
set eco_dir [file dirname $::env(DBD_OUT)]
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

# FROZEN CELLS
# Fill and decap come out now and go back in after routing. Every other
# standard cell is recorded, so that each change can be counted against
# the frozen database.
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  dict set frozen [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
set frozen_count [dict size $frozen]
set change_limit [expr {$frozen_count / 10}]
puts "eco: $frozen_count standard cells in the frozen database, change limit $change_limit"

set banned {}
set rules {}
set banned_file [open $kit/banned_cells.txt]
foreach line [split [read $banned_file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    error "eco: unreadable line in banned_cells.txt: $line"
  }
  lassign $line cell rule
  dict set banned $cell $rule
  if {$rule ni $rules} {
    lappend rules $rule
  }
}
close $banned_file

proc banned_counts {} {
  global block banned rules
  set counts {}
  foreach rule $rules {
    dict set counts $rule 0
  }
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $banned $name]} {
      dict incr counts [dict get $banned $name]
    }
  }
  return $counts
}

# Banned originals are left out of the count, and so are their
# replacements and the eco_banned_ cells that stand in for them.
set banned_originals {}
proc eco_changes {} {
  global block frozen banned_originals
  set added 0
  set resized 0
  set moved 0
  set present 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match eco_banned_* $name]} {
      continue
    }
    if {![dict exists $frozen $name]} {
      incr added
      continue
    }
    incr present
    if {[dict exists $banned_originals $name]} {
      continue
    }
    lassign [dict get $frozen $name] old_master x y orient
    if {[$master getName] ne $old_master} {
      incr resized
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      incr moved
    }
  }
  set removed [expr {[dict size $frozen] - $present}]
  foreach name [dict keys $banned_originals] {
    if {[dict exists $frozen $name] && [$block findInst $name] eq "NULL"} {
      incr removed -1
    }
  }
  return [dict create added $added removed $removed resized $resized moved $moved \
    total [expr {$added + $removed + $resized + $moved}]]
}

proc change_line {changes} {
  global frozen_count
  dict with changes {
    return [format "added %d, removed %d, resized %d, moved %d, total %d (%.2f%% of %d)" \
      $added $removed $resized $moved $total [expr {100.0 * $total / $frozen_count}] $frozen_count]
  }
}

# PARASITICS
# The frozen database's parasitics under the updated rules come from a
# session of their own (flow/eco_extract.tcl). With extraction in this
# session, the router's first pass later reported about a million markers
# on the wires it was to keep. Placement estimates stand in for the nets
# that the ECO changes. Each repair leaves the estimator with nets to
# update, which stops the next one (EST-0104), so the parasitics are set
# again before each.
proc set_parasitics {} {
  global eco_dir
  if {[info exists ::frozen_nets]} {
    puts "eco: [rename_changed_nets $::frozen_nets] changed nets left to placement estimates"
  }
  estimate_parasitics -placement
  read_spef $eco_dir/6_eco_frozen.spef
}

proc timing_figures {} {
  set figures {}
  foreach corner {SS FF} {
    dict set figures setup_$corner [sta::worst_slack -max -corner $corner]
    dict set figures hold_$corner [sta::worst_slack -min -corner $corner]
  }
  dict set figures setup_tns [sta::total_negative_slack -max]
  dict set figures hold_tns [sta::total_negative_slack -min]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap [sta::max_capacitance_violation_count]
  dict for {clock sinks} [clock_sink_summary SS] {
    lassign $sinks count earliest latest mean
    dict set figures ${clock}_insertion $latest
    dict set figures ${clock}_skew [expr {$latest - $earliest}]
    dict set figures ${clock}_mean $mean
  }
  return $figures
}

set_parasitics
set before [timing_figures]
set banned_before [banned_counts]
puts "eco: frozen database under the updated RC: $before"
puts "eco: banned instances before: $banned_before"
sta::redirect_file_begin $eco_dir/eco_frozen.rpt
puts "Frozen database, slow and fast corners, parasitics from the updated extraction rules"
report_checks -path_delay max -group_path_count 5 -corner SS -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 5 -corner FF -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Incremental global routing follows every edit from here on.
global_route -start_incremental

# NET PINS
# Each net's pins are recorded here, so that only nets whose pins changed
# or moved lose their wires before routing, and changed nets are left to
# placement estimates.
set frozen_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set frozen_nets [$net getName] [net_pins $net]
  }
}

# BANNED CELLS
# A banned cell is swapped for the same cell in LVT, or for the same
# function at the nearest drive above 0.33, preferring one of the same
# width. Only functions that exist at 0.33 alone are decomposed.
proc drive_value {drive} {
  if {![regexp {^x(p?)(\d+)(p(\d+))?} $drive -> fraction whole - part]} {
    return ""
  }
  if {$fraction ne ""} {
    return [expr "0.$whole"]
  }
  return [expr {$whole + ($part eq "" ? 0 : "0.$part")}]
}

proc allowed_master {name} {
  global db banned
  set master [$db findMaster $name]
  if {$master eq "NULL" || [dict exists $banned $name]} {
    return NULL
  }
  return $master
}

proc replacement_master {master} {
  global db
  regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base vt
  set same [allowed_master ${base}_ASAP7_75t_L]
  if {$same ne "NULL"} {
    return $same
  }
  regexp {^(.*?)(x[0-9p]+[A-Za-z]*)$} $base -> function drive
  set width [$master getWidth]
  set best NULL
  set best_key ""
  foreach vt_choice [lsort -unique [list $vt L]] {
    if {$vt_choice eq "SL"} {
      continue
    }
    foreach lib [$db getLibs] {
      foreach candidate [$lib getMasters] {
        set candidate_name [$candidate getName]
        if {![regexp "^${function}(x\[0-9p\]+\[A-Za-z\]*)_ASAP7_75t_${vt_choice}\$" $candidate_name -> candidate_drive]} {
          continue
        }
        set value [drive_value $candidate_drive]
        if {$value eq "" || $value <= 0.33 || [allowed_master $candidate_name] eq "NULL"} {
          continue
        }
        set key [list [expr {[$candidate getWidth] != $width}] $value [expr {$vt_choice ne $vt}]]
        if {$best_key eq "" || [key_less $key $best_key]} {
          set best $candidate
          set best_key $key
        }
      }
    }
  }
  return $best
}

proc key_less {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}

set decomposed 0
proc new_cell {master_name location} {
  global block db decomposed
  set inst [odb::dbInst_create $block [$db findMaster ${master_name}_ASAP7_75t_L] eco_banned_$decomposed]
  incr decomposed
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {} {
  global block decomposed
  return [odb::dbNet_create $block eco_banned_net_$decomposed]
}

# AOI and OAI become AND or OR gates per input group, joined by NOR or
# NAND. A2O1A1I becomes AO21 into NAND2.
set group_gates {AND2 AND2x2 AND3 AND3x1 OR2 OR2x2 OR3 OR3x1}
proc decompose {inst} {
  global group_gates
  set master_name [[$inst getMaster] getName]
  set location [$inst getLocation]
  set groups {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      dict lappend groups [string index $pin 0] $pin
      dict set inputs $pin [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set join_nets {}
  if {[string match A2O1A1I* $master_name]} {
    set join_gate NAND
    set cell [new_cell AO21x1 $location]
    foreach pin {A1 A2 B} {
      [$cell findITerm $pin] connect [dict get $inputs $pin]
    }
    set net [new_net]
    [$cell findITerm Y] connect $net
    lappend join_nets $net [dict get $inputs C]
  } elseif {[regexp {^(AOI|OAI)\d+xp33} $master_name -> kind]} {
    set join_gate [expr {$kind eq "AOI" ? "NOR" : "NAND"}]
    dict for {letter pins} $groups {
      if {[llength $pins] == 1} {
        lappend join_nets [dict get $inputs [lindex $pins 0]]
        continue
      }
      set gate [expr {$kind eq "AOI" ? "AND" : "OR"}][llength $pins]
      set cell [new_cell [dict get $group_gates $gate] $location]
      foreach pin $pins letter [lrange {A B C} 0 [llength $pins]-1] {
        [$cell findITerm $letter] connect [dict get $inputs $pin]
      }
      set net [new_net]
      [$cell findITerm Y] connect $net
      lappend join_nets $net
    }
  } else {
    error "eco: no allowed cell or decomposition for [$inst getName] ($master_name)"
  }
  set cell [new_cell $join_gate[llength $join_nets]x1 $location]
  foreach net $join_nets letter [lrange {A B C} 0 [llength $join_nets]-1] {
    [$cell findITerm $letter] connect $net
  }
  odb::dbInst_destroy $inst
  [$cell findITerm Y] connect $output
}

set swapped 0
set swaps {}
set split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $banned [$master getName]]} {
    continue
  }
  dict set banned_originals [$inst getName] [$master getName]
  set replacement [replacement_master $master]
  if {$replacement ne "NULL"} {
    if {![$inst swapMaster $replacement]} {
      error "eco: [$inst getName] cannot take [$replacement getName]"
    }
    incr swapped
    dict incr swaps "[$master getName] [$replacement getName]"
  } else {
    decompose $inst
    incr split
  }
}
set banned_after [banned_counts]
puts "eco: banned instances $banned_before before, $banned_after after ($swapped swapped, $split decomposed into $decomposed cells)"
dict for {pair count} $swaps {
  puts "eco: [lindex $pair 0] to [lindex $pair 1], $count instances"
}
dict for {rule count} $banned_after {
  if {$count > 0} {
    error "eco: $count instances of rule $rule are still in the design"
  }
}

# TIMING REPAIR
# The repairs see the extracted parasitics, and placement estimates on the
# nets that they change. The estimates missed the routed wires by up to
# 44 ps on a path that the resizer had buffered (run eco-2), so setup is
# mended first by VT swaps, which keep every wire and its extracted
# parasitics, and then by sizing on the paths that are SLVT already. The
# resizer only follows for what is left. As in the routing stage, the scan
# ports are released so that shift paths get their hold repair too. Each
# step runs only while the changes stay under 6% of the frozen cells, well
# inside the 10% that the ECO may spend. Buffer removal is skipped, because
# merging two nets' routes loaded from the database stops the global router
# with GRT-0703.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_in*]
set change_stop [expr {$frozen_count * 6 / 100}]

proc under_budget {step} {
  global change_stop
  set changes [eco_changes]
  puts "eco: after $step, [change_line $changes]"
  return [expr {[dict get $changes total] < $change_stop}]
}

proc worst_setup {} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay max] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

if {[under_budget "banned cells"]} {
  set_parasitics
  set vt_swapped [vt_swap_setup {0 3 6 9} 15]
  set_parasitics
  set sized [size_up_setup 9 15]
  puts "eco: $vt_swapped cells to SLVT, $sized sized up, worst setup slack [format %.1f [worst_setup]] ps"
}
if {[under_budget "VT swaps and sizing"]} {
  set_parasitics
  repair_design -max_utilization 75
}
set slow_buffers 0
if {[under_budget "repair_design"]} {
  set_parasitics
  set slow_buffers [split_slow_loads 320 290 15 BUFx12f_ASAP7_75t_L]
  puts "eco: $slow_buffers buffers for slow loads"
}
if {[under_budget "slow loads"] && [worst_setup] < 5} {
  set_parasitics
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_buffer_percent 2 -max_utilization 75 -skip_buffer_removal
}
if {[under_budget "setup repair"]} {
  set_parasitics
  repair_timing -hold -hold_margin 5 -max_buffer_percent 3 -max_utilization 75
}
if {[under_budget "hold repair"] && [sta::worst_slack -max] < 0} {
  set_parasitics
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_buffer_percent 1 -max_utilization 75 -skip_buffer_removal -skip_gate_cloning
  under_budget "second setup repair"
}
set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $frozen $name]} {
    continue
  }
  if {[same_layout [$inst getMaster] [$db findMaster [lindex [dict get $frozen $name] 0]]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changes [eco_changes]
puts "eco: after legalization, [change_line $changes]"
if {[dict get $changes total] > $change_limit} {
  error "eco: [dict get $changes total] changed cells exceed the limit of $change_limit"
}

# INCREMENTAL ROUTING
# Nets whose pins changed, or whose cells were resized or moved, are routed
# again. The rest keep their wires, and so do the nets of a cell that only
# changed its VT.
proc layout_changed {inst} {
  global frozen db
  set name [$inst getName]
  if {![dict exists $frozen $name]} {
    return 1
  }
  lassign [dict get $frozen $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    return 1
  }
  return [expr {![same_layout [$inst getMaster] [$db findMaster $master]]}]
}

set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![layout_changed $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set rerouted [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    dict set rerouted $name 1
  }
}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[layout_changed $inst]} {
    lappend changed_insts $inst
  }
}
set neighbours 0
foreach net [neighbour_nets $changed_insts 0.0] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set rerouted [$net getName] 1
    incr neighbours
  }
}
puts "eco: [dict size $rerouted] nets lose their wires, $neighbours of them on neighbouring cells"
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
write_db $eco_dir/6_eco_legalized.odb

set attempts [detailed_route_again 3 \
  -output_drc $eco_dir/eco_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1]
puts "eco: detailed routing finished in attempt $attempts"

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

# VIEWS
# The database and the DEF come before extraction, which drops the
# router's patches.
write_def $final.def
write_verilog $final.v
write_db $final.tmp.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
set after [timing_figures]
set banned_final [banned_counts]
set changes [eco_changes]

# REPORT
set markers 0
set drc_file [open $eco_dir/eco_route_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc_file

set report $eco_dir/eco.rpt
sta::redirect_file_begin $report
puts "Kit update ECO, slow and fast corners, parasitics from the updated extraction rules, functional mode"
puts ""
puts [format "%-28s %10s %10s" figure frozen eco]
foreach {key label} {
  setup_SS "setup slack SS (ps)" setup_FF "setup slack FF (ps)"
  hold_FF "hold slack FF (ps)" hold_SS "hold slack SS (ps)"
  setup_tns "setup TNS (ps)" hold_tns "hold TNS (ps)"
  clk_core_insertion "clk_core insertion SS (ps)" clk_core_skew "clk_core skew SS (ps)"
  clk_core_mean "clk_core mean SS (ps)" clk_reg_mean "clk_reg mean SS (ps)"
  slew "max slew violations" cap "max cap violations"
} {
  puts [format "%-28s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
}
puts ""
puts [format "%-28s %10s %10s" "banned rule" frozen eco]
foreach rule $rules {
  puts [format "%-28s %10d %10d" $rule [dict get $banned_before $rule] [dict get $banned_final $rule]]
}
puts ""
puts "banned cells swapped $swapped, decomposed $split into $decomposed eco_banned_ cells"
puts "buffers added for slow loads $slow_buffers"
puts "changes beyond the banned cells: [change_line $changes]"
puts "nets rerouted [dict size $rerouted], detailed-route markers $markers"
puts ""
report_checks -path_delay max -group_path_count 5 -corner SS -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 5 -corner FF -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

file rename -force $final.tmp.odb $::env(DBD_OUT)
