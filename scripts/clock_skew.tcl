set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir lib clock.tcl]

# Spare flops have their clock pin tied low and get no clock arrival. Sink
# pins at a constant are left out of the sinks here and checked on their own.
rename clock_sink_pins every_clock_sink_pin
proc clock_sink_pins {} {
  set pins {}
  foreach pin [every_clock_sink_pin] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend pins $pin
    }
  }
  return $pins
}

# LIMITS
set max_skew 80.0
set max_insertion 350.0
set insertion_aim 330.0
set max_mean_gap 20.0
set spare_flop {^spare_[^_]+_SDFHx1_[0-9]+$}

set build $::env(DBD_BUILD)
set selftest ""
if {[info exists ::env(DBD_SELFTEST)] && $::env(DBD_SELFTEST) ni {"" 0}} {
  set selftest $::env(DBD_SELFTEST)
}
if {$selftest ni {"" 1 tied}} {
  puts "clock_skew: FAIL, unknown self-test $selftest"
  exit 1
}
if {![file exists $::env(DBD_IN)]} {
  puts "clock_skew: FAIL, $::env(DBD_IN) not found"
  exit 1
}

read_db $::env(DBD_IN)
read_platform_corners
set ::clock_tree_built 1
read_sdc [file join $flow_dir constraints dbd_func.sdc]
set_platform_rc

# SELF-TESTS
# The planted fault delays one flop's clock by a chain of buffers.
if {$selftest eq "1"} {
  set flop [lindex [sta::all_registers -clock_pins] 100]
  for {set i 0} {$i < 8} {incr i} {
    insert_buffer -load_pins [list $flop] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name selftest_delay_$i -net_name selftest_delay_net_$i
  }
  puts "clock_skew: self-test, eight buffers planted ahead of [get_full_name $flop]"
}

# The planted fault ties one functional flop's clock pin low, through a
# TIELOx1 of its own, as a spare flop's is tied.
if {$selftest eq "tied"} {
  set flop [lindex [sta::all_registers -clock_pins] 100]
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $flop]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] selftest_tie]
  $tie setLocation {*}[[$iterm getInst] getLocation]
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block selftest_tie_net]
  [$tie findITerm L] connect $tie_net
  $iterm disconnect
  $iterm connect $tie_net
  puts "clock_skew: self-test, [get_full_name $flop] tied low by selftest_tie"
}

# PARASITICS
# Routed wires are extracted with the kit's rules, placed ones estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && $selftest eq ""} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # The timer takes the extracted parasitics only from a SPEF. Each corner
  # reads it, since a single read leaves the fast corner with too little
  # wire capacitance.
  write_spef $build/clock_skew.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/clock_skew.spef
  }
  set source "extracted parasitics"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement parasitics"
}

# PINS AT A CONSTANT
set held_spare 0
set held_other {}
foreach pin [every_clock_sink_pin] {
  set value [sta::pin_sim_logic_value $pin]
  if {$value ni {0 1}} {
    continue
  }
  if {[regexp $spare_flop [get_full_name [$pin instance]]]} {
    incr held_spare
  } else {
    lappend held_other "[get_full_name $pin] at $value"
  }
}
set held_count [expr {$held_spare + [llength $held_other]}]
puts "clock_skew: clock pins at a constant, set apart from the sinks: $held_count ($held_spare on spare flops)"
foreach held $held_other {
  puts "clock_skew: FAIL, clock pin $held is not on a spare flop"
}
set held_failed [expr {[llength $held_other] > 0}]

# SINKS
set report $build/clock_sinks.rpt
set summary [clock_sink_summary SS $report]
puts "clock_skew: [file tail $::env(DBD_IN)], slow corner, $source, every clocked flop and macro clock pin, list in $report"
set failed 0
foreach clock {clk_core clk_reg} {
  if {![dict exists $summary $clock]} {
    puts "clock_skew: FAIL, no sink of $clock has a propagated arrival"
    exit 1
  }
}
lassign [dict get $summary clk_core] count earliest latest mean
set skew [expr {$latest - $earliest}]
puts [format "clk_core: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps" $count $earliest $latest $mean]
puts [format "clk_core skew %.1f ps (limit %.0f): %s" $skew $max_skew [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]]
puts [format "clk_core insertion %.1f ps (limit %.0f, aim %.0f): %s" $latest $max_insertion $insertion_aim [expr {$latest <= $max_insertion ? "PASS" : "FAIL"}]]
if {$skew > $max_skew || $latest > $max_insertion} {
  set failed 1
}
lassign [dict get $summary clk_reg] reg_count reg_earliest reg_latest reg_mean
set gap [expr {abs($reg_mean - $mean)}]
puts [format "clk_reg: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps" $reg_count $reg_earliest $reg_latest $reg_mean]
puts [format "clk_reg mean against clk_core mean %.1f ps (limit %.0f): %s" $gap $max_mean_gap [expr {$gap <= $max_mean_gap ? "PASS" : "FAIL"}]]
if {$gap > $max_mean_gap} {
  set failed 1
}

if {$selftest eq "1"} {
  if {$failed} {
    puts "clock_skew: self-test PASS, the planted delay fails the check"
    exit 0
  }
  puts "clock_skew: self-test FAIL, the planted delay was not caught"
  exit 1
}
if {$selftest eq "tied"} {
  if {$held_failed} {
    puts "clock_skew: self-test PASS, the tied clock pin fails the check"
    exit 0
  }
  puts "clock_skew: self-test FAIL, the tied clock pin was not caught"
  exit 1
}
set failed [expr {$failed || $held_failed}]
puts "clock_skew: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
