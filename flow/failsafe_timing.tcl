set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]

set_thread_count $::env(DBD_THREADS)
read_db $::env(DBD_IN)
read_platform_corners
set ::clock_tree_built 1
read_sdc $::env(DBD_SDC)
set_platform_rc
# Each corner reads the parasitics. Read once, they did not reach the fast
# corner, and hold at FF came out 0.2 ps under the sign-off's.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(DBD_SPEF)
}
set block [ord::get_db_block]
set mode $::env(DBD_MODE)

# PINS
# The data pins of the changed and new registers in functional mode, and
# the scan inputs that the edit rewired in shift mode. Paths from the new
# flops' clock pins are reported too.
set ends {}
set starts {}
set shift_ends {}
set edit_file [open $::env(DBD_EDIT)]
foreach line [split [read $edit_file] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    register {
      lappend ends [lindex $fields 1]/D
    }
    flop {
      lappend ends [lindex $fields 1]/D
      lappend starts [lindex $fields 1]/CLK
      lappend shift_ends [lindex $fields 1]/SI
    }
  }
}
close $edit_file
if {$mode eq "shift"} {
  set ends $shift_ends

  # OpenSTA passes no clock edge through a gate whose test enable is held
  # at 1, which leaves every gated flop untimed in shift mode. test_mode is
  # left free here, so the gates pass the clock as they do when enabled.
  unset_case_analysis [get_ports test_mode]
  set summary_file [open $::env(DBD_SUMMARY)]
  foreach line [split [read $summary_file] \n] {
    if {[regexp {^rewired (\S+/SI)$} $line -> pin]} {
      lappend ends $pin
    }
  }
  close $summary_file
}

proc slack_of {direction pin_name path_delay corner} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return absent
  }
  set paths [find_timing_paths -$direction $pin -path_delay $path_delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return unconstrained
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

set out [open $::env(DBD_OUT) w]
foreach pin $ends {
  puts $out [join [list to $pin setup_SS [slack_of to $pin max SS] hold_FF [slack_of to $pin min FF]] \t]
}
foreach pin $starts {
  puts $out [join [list from $pin setup_SS [slack_of from $pin max SS] hold_FF [slack_of from $pin min FF]] \t]
}
# worst_slack reports in the library's unit, which is ps.
set worst {}
foreach corner {SS FF} {
  lappend worst setup_$corner [format %.1f [sta::worst_slack -max -corner $corner]]
  lappend worst hold_$corner [format %.1f [sta::worst_slack -min -corner $corner]]
}
puts $out [join [list worst $mode {*}$worst] \t]
close $out

# Paths of the changed registers, for the record.
sta::redirect_file_begin [file rootname $::env(DBD_OUT)].rpt
foreach pin $ends {
  if {[get_pins -quiet $pin] ne ""} {
    report_checks -to [get_pins $pin] -path_delay max -corner SS -fields {slew cap} -digits 1
    report_checks -to [get_pins $pin] -path_delay min -corner FF -fields {slew cap} -digits 1
  }
}
foreach pin $starts {
  if {[get_pins -quiet $pin] ne ""} {
    report_checks -from [get_pins $pin] -path_delay max -corner SS -fields {slew cap} -digits 1
    report_checks -from [get_pins $pin] -path_delay min -corner FF -fields {slew cap} -digits 1
  }
}
sta::redirect_file_end
puts "timing: [llength $ends] ends and [llength $starts] starts in $mode mode written to $::env(DBD_OUT)"
