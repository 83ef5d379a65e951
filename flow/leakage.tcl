set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]

# The swaps are decided at the slow corner in functional mode, in a session
# of that corner alone. Hold at every corner and both modes, and setup in
# shift, are checked afterwards by flow/leakage_sta.tcl, which feeds back
# the swaps to undo.
set_thread_count $::env(DBD_THREADS)
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group release} $::library_releases {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*]
  }
}
foreach macro $macro_names {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(DBD_IN)

# The parasitics come first, as in the sign-off, because the SDC's port
# delays take their reference register from the clock arrivals at the time
# it is read. Read after it, they moved the reference by up to 17 ps.
read_spef $::env(DBD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DBD_SDC)
set block [ord::get_db_block]

# Setup margin in ps, at the slow corner with the sign-off's derates and
# uncertainty.
set setup_margin 20.0

# A flop is left alone when any of its pins has less than this hold slack
# in ps at any corner or mode. An RVT flop needs up to 7.5 ps more hold
# time on SI at the slow corner.
set flop_hold_guard 10.0

proc read_tsv {path} {
  set rows {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$line ne ""} {
      lappend rows [split $line \t]
    }
  }
  close $file
  return $rows
}

# MASTER PAIRS
# Only pairs that passed the master check are swapped.
set next_vt [dict create]
foreach row [read_tsv $::env(DBD_PAIRS)] {
  dict set next_vt [lindex $row 0] [lindex $row 1]
}

# LEAKAGE SAVING PER MASTER
# Slow-corner leakage in nW, to try the largest savings first.
set leakage [dict create]
foreach row [read_tsv $::env(DBD_MASTER_LEAKAGE)] {
  dict set leakage [lindex $row 0] [lindex $row 1]
}

# CLOCK NETWORK
# Every cell reached from the clock ports before a register or macro clock
# pin keeps its cell.
proc is_register {master_name} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name
}

set clock_cells [dict create]
set queue {}
foreach port {clk_core clk_reg} {
  lappend queue [[$block findBTerm $port] getNet]
}
set seen_nets [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen_nets [$net getName]]} continue
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register [$master getName]]} continue
    dict set clock_cells [string map {\\ {}} [$inst getName]] 1
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
puts "clock network: [dict size $clock_cells] cells on [dict size $seen_nets] nets"

# HOLD GUARD
set hold_low [dict create]
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    foreach row [read_tsv $::env(DBD_BEFORE)/$mode/$corner/insts.tsv] {
      lassign $row name master setup hold
      if {[is_register $master] && $hold < $flop_hold_guard} {
        dict set hold_low $name 1
      }
    }
  }
}
puts "hold guard: [dict size $hold_low] flops with under $flop_hold_guard ps of hold slack"

set excluded [dict create]
if {[info exists ::env(DBD_EXCLUDE)] && [file exists $::env(DBD_EXCLUDE)]} {
  foreach row [read_tsv $::env(DBD_EXCLUDE)] {
    dict set excluded [lindex $row 0] 1
  }
}
puts "excluded after the checks: [dict size $excluded] cells"

# CANDIDATES
# Cells are named as the timer prints them, without the database's escapes,
# and kept as timer objects, because brackets in a name are read as a
# pattern by get_cells.
set candidates {}
set cell_of [dict create]
set kept [dict create clock 0 tie 0 no_variant 0 hold_guard 0 excluded 0]
foreach cell [get_cells -hierarchical *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [get_full_name $cell]
  dict set cell_of $name $cell
  if {[regexp {^TIE} $master_name]} {
    dict incr kept tie
  } elseif {[dict exists $clock_cells $name]} {
    dict incr kept clock
  } elseif {![dict exists $next_vt $master_name]} {
    dict incr kept no_variant
  } elseif {[dict exists $hold_low $name]} {
    dict incr kept hold_guard
  } elseif {[dict exists $excluded $name]} {
    dict incr kept excluded
  } else {
    set target [dict get $next_vt $master_name]
    set saving [expr {[dict get $leakage $master_name] - [dict get $leakage $target]}]
    lappend candidates [list $name $master_name $target $saving]
  }
}
puts "candidates: [llength $candidates]; kept: $kept"

proc through_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap {name master_name} {
  replace_cell [dict get $::cell_of $name] [get_lib_cells */$master_name]
}

# BATCH
# Cells with ample slack are swapped together, and those of this batch on
# any path left under the margin are undone until none is. An undone cell
# is tried again alone below.
set batch_slack 300.0
set swapped [dict create]
set candidate_of [dict create]
set batch {}
set rest {}
set listing [open $::env(DBD_CANDIDATES) w]
foreach candidate $candidates {
  lassign $candidate name from to saving
  dict set candidate_of $name $candidate
  set slack [through_slack [dict get $cell_of $name]]
  puts $listing [join [list $name $from $to [format %.3f $slack]] \t]
  if {$slack >= $batch_slack} {
    lappend batch $name
  } else {
    lappend rest $candidate
  }
}
close $listing
foreach name $batch {
  swap $name [lindex [dict get $candidate_of $name] 2]
  dict set swapped $name 1
}
puts "batch: [llength $batch] cells with over $batch_slack ps swapped"

proc undo {name} {
  global swapped candidate_of
  swap $name [lindex [dict get $candidate_of $name] 1]
  dict unset swapped $name
}

proc paths_under {margin} {
  find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint
}

set retry {}
for {set round 1} {$round <= 20} {incr round} {
  set undone 0
  foreach path_end [paths_under $setup_margin] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $swapped $name]} {
        undo $name
        lappend retry [dict get $candidate_of $name]
        incr undone
      }
    }
  }
  puts "batch round $round: $undone undone"
  if {$undone == 0} break
}
if {$undone != 0} {
  error "the batch did not settle in 20 rounds"
}

# ONE AT A TIME
# The rest, largest saving first. A swap stays if every path through the
# cell keeps the margin. Its driver's paths only gain, because the higher
# threshold's pins load less.
set ordered [lsort -real -decreasing -index 3 [concat $rest $retry]]
set tried 0
set start [clock seconds]
foreach candidate $ordered {
  lassign $candidate name from to saving
  set cell [dict get $cell_of $name]
  if {[through_slack $cell] < $setup_margin} continue
  incr tried
  swap $name $to
  if {[through_slack $cell] < $setup_margin} {
    swap $name $from
  } else {
    dict set swapped $name 1
  }
}
puts "one at a time: $tried tried in [expr {[clock seconds] - $start}] s, [dict size $swapped] swapped in all"

# ELECTRICAL AND HOLD AT THIS CORNER
# A swapped driver of a net over its slew or capacitance limit is undone.
# A higher threshold only slows a data path, so a hold miss here can come
# from a swapped capture register alone, which is undone.
for {set round 1} {$round <= 10} {incr round} {
  set undone 0
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "electrical check: pin $pin_name not found"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {[dict exists $swapped $name]} {
        undo $name
        incr undone
      }
    }
  }
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [[$path_end pin] instance]]
    if {![dict exists $swapped $name]} {
      error "hold fails at [get_full_name [$path_end pin]] and its register was not swapped"
    }
    undo $name
    incr undone
  }
  puts "electrical and hold round $round: $undone undone"
  if {$undone == 0} break
}

# RESULT
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts [format "slow corner, functional mode: setup %.3f ps, hold %.3f ps, %d cells swapped" \
  $worst_setup $worst_hold [dict size $swapped]]
set list [open $::env(DBD_SWAPS) w]
foreach name [lsort [dict keys $swapped]] {
  lassign [dict get $candidate_of $name] name from to saving
  puts $list [join [list $name $from $to] \t]
}
close $list
write_db $::env(DBD_OUT)
