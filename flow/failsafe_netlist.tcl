set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]

# A database is read as it is. A synthesized netlist is linked as the
# floorplan links it, so that its instance names are those of the database.
set source $::env(DBD_IN)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_platform_lef
  read_platform_liberty
  read_verilog $source
  link_design dbd
}
set block [ord::get_db_block]

# Tab-separated lines, which keep the escapes in the names:
#   port NAME DIRECTION NET
#   inst NAME MASTER X Y
#   pin INST PIN DIRECTION NET SIGTYPE
set out [open $::env(DBD_OUT) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] \t]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  puts $out [join [list inst [$inst getName] [$master getName] {*}[$inst getLocation]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $out [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] [$net getName] [$net getSigType]] \t]
  }
}
close $out
puts "netlist: [llength [$block getInsts]] instances of $source written to $::env(DBD_OUT)"
