set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]

# One mode and one corner a session, each on its own Liberty and the
# database's own parasitics, as the sign-off times them. With several
# corners loaded in one session, hold at the fast corner read 0.1 to
# 0.2 ps off the sign-off's.
set mode $::env(DBD_MODE)
set corner $::env(DBD_CORNER)
set out_dir $::env(DBD_OUT)
file mkdir $out_dir

set_thread_count $::env(DBD_THREADS)
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group release} $::library_releases {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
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

# SHIFT MODE
# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, which leaves most flops unclocked in shift. test_mode is left
# free, so the gates pass the clock and the scan inputs to every chain are
# timed. DBD_HOLD_TEST_MODE keeps the SDC's value, for the check's self-test.
if {$mode eq "shift" && ![info exists ::env(DBD_HOLD_TEST_MODE)]} {
  unset_case_analysis [get_ports test_mode]
}

# The constant-clock rule's self-test holds one functional flop's clock at 0.
if {[info exists ::env(DBD_TIE_CLOCK)]} {
  set_case_analysis 0 [get_pins $::env(DBD_TIE_CLOCK)/CLK]
}

# UNCLOCKED REGISTERS
# Every register and macro of the block takes the rising edge, so a clock
# pin without a rising arrival is unclocked. check_setup -no_clock does not
# list these, because the clock still reaches the pin in the graph.
# A spare flop's clock pin is tied low, so it has no arrival either. Such
# pins are set apart and counted, and a constant clock pin on any other
# register stops the session.
set unclocked 0
set clock_pins 0
set constant_pins 0
set constant_errors {}
set listing [open $out_dir/unclocked.txt w]
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    set inst [$pin instance]
    if {![regexp {^spare_[^_]+_SDFHx1_[0-9]+$} [get_full_name $inst]]} {
      lappend constant_errors [get_full_name $pin]
    }
    incr constant_pins
    continue
  }
  incr clock_pins
  if {[string match -nocase *inf* [get_property $pin arrival_max_rise]]} {
    incr unclocked
    puts $listing [get_full_name $pin]
  }
}
close $listing
if {$clock_pins == 0} {
  error "no register clock pin found"
}
puts "register clock pins: $clock_pins clocked, $constant_pins at a constant value"
if {[llength $constant_errors] > 0} {
  puts "Error: constant clock pin on a register that is not a spare flop: [join $constant_errors {, }]"
  exit 1
}

# WORST PATHS
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out_dir/hold.rpt

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $out_dir/electrical.rpt
set electrical [open $out_dir/electrical.tsv w]
foreach line [split [read [open $out_dir/electrical.rpt]] \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set drivers {}
  foreach pin [get_pins -quiet $pin_name] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  puts $electrical [join [list $pin_name {*}$drivers] \t]
}
close $electrical
set slew_violations [sta::max_slew_violation_count]

# The worst slew against its limit, from the single worst pin.
report_check_types -max_slew -no_line_splits > $out_dir/worst_slew.rpt
set worst_slew ""
foreach line [split [read [open $out_dir/worst_slew.rpt]] \n] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin_name limit slew slack]} {
    set worst_slew [list $slew $slack $pin_name]
    break
  }
}
if {$worst_slew eq ""} {
  error "no worst slew in $out_dir/worst_slew.rpt"
}
set cap_violations [sta::max_capacitance_violation_count]
set fanout_violations [sta::max_fanout_violation_count]

# ENDPOINTS NEAR THE LIMITS
# Every setup endpoint within 20 ps and every hold endpoint below 0, with
# the instances on its worst path, endpoint first. The path's pins run back
# to the clock source, so they are taken up to the startpoint and the launch
# clock's tree is left out.
proc path_insts {path_end} {
  set names {}
  set start [get_property $path_end startpoint]
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port]} {
      set name [get_full_name [$pin instance]]
      if {[lindex $names end] ne $name} {
        lappend names $name
      }
    }
    if {$pin eq $start} break
  }
  return $names
}

set near [open $out_dir/ends.tsv w]
set setup_near 0
foreach path_end [find_timing_paths -path_delay max -slack_max 20 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  incr setup_near
  puts $near [join [list setup [get_full_name [$path_end pin]] [format %.3f [sta::time_sta_ui [$path_end slack]]] {*}[path_insts $path_end]] \t]
}
set hold_below 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  incr hold_below
  puts $near [join [list hold [get_full_name [$path_end pin]] [format %.3f [sta::time_sta_ui [$path_end slack]]] {*}[path_insts $path_end]] \t]
}
close $near

# INSTANCE SLACKS
# The worst setup and hold slack of any path through each standard cell,
# for the swap decisions.
if {[info exists ::env(DBD_DUMP)]} {
  set dump [open $out_dir/insts.tsv w]
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_* $master]} continue
    set setup inf
    set hold inf
    foreach pin [get_pins -of_objects $inst] {
      set slack [get_property $pin slack_max]
      if {$slack < $setup} {
        set setup $slack
      }
      set slack [get_property $pin slack_min]
      if {$slack < $hold} {
        set hold $slack
      }
    }
    puts $dump [join [list [get_full_name $inst] $master [format %.3f $setup] [format %.3f $hold]] \t]
  }
  close $dump
}

set summary [open $out_dir/summary.tsv w]
puts $summary [join [list mode $mode] \t]
puts $summary [join [list corner $corner] \t]
puts $summary [join [list setup_ps [format %.3f [sta::worst_slack -max]]] \t]
puts $summary [join [list hold_ps [format %.3f [sta::worst_slack -min]]] \t]
puts $summary [join [list setup_within_20ps $setup_near] \t]
puts $summary [join [list hold_below_0ps $hold_below] \t]
puts $summary [join [list register_clock_pins $clock_pins] \t]
puts $summary [join [list unclocked_register_pins $unclocked] \t]
puts $summary [join [list constant_clock_pins $constant_pins] \t]
puts $summary [join [list max_slew_violations $slew_violations] \t]
puts $summary [join [list worst_slew_ps [lindex $worst_slew 0]] \t]
puts $summary [join [list worst_slew_slack_ps [lindex $worst_slew 1]] \t]
puts $summary [join [list max_capacitance_violations $cap_violations] \t]
puts $summary [join [list max_fanout_violations $fanout_violations] \t]
close $summary

# PINS NEAR THE SLEW LIMIT
# Taken after the figures above, with the limit tightened by 5 ps, so that
# every pin within 5 ps of the Liberty limit is listed with its net.
set_max_transition 315 [current_design]
report_check_types -max_slew -violators -no_line_splits > $out_dir/near_slew.rpt
set near_slew [open $out_dir/near_slew.tsv w]
foreach line [split [read [open $out_dir/near_slew.rpt]] \n] {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin_name limit slew]} continue
  foreach pin [get_pins -quiet $pin_name] {
    puts $near_slew [join [list $pin_name $slew [get_full_name [get_nets -of_objects $pin]]] \t]
  }
}
close $near_slew

if {$unclocked > 0} {
  puts "Error: $unclocked unclocked register pins in $mode at $corner"
  exit 1
}
