source [file join [file dirname [info script]] .. flow lib platform.tcl]

set_thread_count $::env(DBD_THREADS)
set design $::env(DBD_IN)
set sdc $::env(DBD_SDC)
set mode [file rootname [file tail $sdc]]

# DESIGN
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_platform_lef
  read_verilog $design
  link_design dbd
}
read_platform_liberty

# CONSTRAINTS
# Any message while the SDC is read fails the check, and a name that matches
# nothing is one of them.
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]

# TIMING SETUP
# In shift the clock gates' test enable is held at 1, which OpenSTA takes as
# a gate that passes no edge, so endpoints are judged in functional mode only.
utl::teeStringBegin
if {$::env(DBD_CHECK_ENDPOINTS)} {
  check_setup -verbose
} else {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}
set messages [utl::teeStringEnd]
set problems [concat $problems [lsearch -all -inline -not -exact [split $messages \n] {}]]

set report [open [file join $::env(DBD_BUILD) check_$mode.rpt] w]
foreach line $problems {
  puts $report $line
}
close $report

if {[llength $problems]} {
  puts [join [lrange $problems 0 19] \n]
  puts "CONSTRAINTS FAIL $mode: [llength $problems] lines, see [file join $::env(DBD_BUILD) check_$mode.rpt]"
  exit 1
}
puts "CONSTRAINTS PASS $mode"
