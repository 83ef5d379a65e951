set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]

# Swaps that failed a check at another corner or mode go back to their
# first master. Only masters change, so no timing is needed here.
read_db $::env(DBD_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# The lists name cells as the timer prints them, without escapes.
set inst_of [dict create]
foreach inst [$block getInsts] {
  dict set inst_of [string map {\\ {}} [$inst getName]] $inst
}

set undone 0
set file [open $::env(DBD_UNDO)]
while {[gets $file line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line \t] name master_name
  set master [$db findMaster $master_name]
  if {![dict exists $inst_of $name] || $master eq "NULL"} {
    error "cannot undo $name to $master_name"
  }
  [dict get $inst_of $name] swapMaster $master
  incr undone
}
close $file
puts "undone: $undone swaps"

write_db $::env(DBD_OUT)
if {[info exists ::env(DBD_DEF)]} {
  write_def $::env(DBD_DEF)
}
