set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir lib platform.tcl]

set threads 4
if {[info exists ::env(DBD_THREADS)]} {
  set threads $::env(DBD_THREADS)
}
set_thread_count $threads

read_db $::env(DBD_IN)
read_platform_corners
set ::clock_tree_built 1
read_sdc [file join $flow_dir constraints dbd_func.sdc]
set_platform_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The scan ports are released as in the clock tree repair, so the shift
# paths that repair_timing saw are timed here too.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_in*]

# NETLIST WALK
# Inverters are passed like buffers, because the scan chains run from QN
# and carry an inverter between hold buffers on many links.
proc is_repeater {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc output_net {inst} {
  return [[get_pins -of_objects $inst -filter "direction == output"] net]
}

proc net_pins {net} {
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc cell_name {pin} {
  return [[[$pin instance] liberty_cell] name]
}

# Loads reached from a net
proc endpoints_of {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [net_pins $net] {
      if {![$pin is_load]} continue
      if {![$pin is_top_level_port] && [is_repeater [$pin instance]]} {
        lappend pending [output_net [$pin instance]]
      } else {
        lappend found $pin
      }
    }
  }
  return $found
}

# Driver of an instance's input
proc start_of {inst} {
  while 1 {
    set net [[get_pins -of_objects $inst -filter "direction == input"] net]
    set driver ""
    foreach pin [net_pins $net] {
      if {[$pin is_driver]} {
        set driver $pin
      }
    }
    if {$driver eq "" || [$driver is_top_level_port] || ![is_repeater [$driver instance]]} {
      return $driver
    }
    set inst [$driver instance]
  }
}

# CLASSES
proc start_class {pin} {
  if {$pin eq ""} {
    return "undriven"
  }
  if {[$pin is_top_level_port]} {
    regexp {^(scan_in|[a-z]+_)} [get_full_name $pin] prefix
    return "input port ${prefix}*"
  }
  set cell [cell_name $pin]
  if {[regexp {^fake} $cell]} {
    return "SRAM output"
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return "flop [get_name [$pin port]]"
  }
  return "logic"
}

proc endpoint_class {pin start} {
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  set cell [cell_name $pin]
  set port [get_name [$pin port]]
  if {$port eq "SI" || $start eq "input port scan_in*"} {
    return "scan input"
  }
  if {[regexp {^fake} $cell]} {
    return "SRAM input"
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return "flop input"
  }
  if {![regexp {^(ICG|DHL|DLL)} $cell]} {
    return "logic input"
  }
  return "other"
}

# CLASSING
# repair_timing names its hold buffers holdN, inside the hierarchy too.
set buffers {}
foreach cell [get_cells *hold*] {
  if {[regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]} {
    lappend buffers $cell
  }
}
set buffer_count [llength $buffers]
set buffers_by_start {"flop QN" 0 "SRAM output" 0}
set end_classes {"scan input" "SRAM input" "flop input" "output port" "logic input" "other"}
set buffers_by_end [dict create {*}[concat {*}[lmap class $end_classes {list $class 0}]]]
set endpoints {}
set shared {}
foreach buffer $buffers {
  set start [start_class [start_of $buffer]]
  dict incr buffers_by_start $start
  set classes {}
  foreach pin [endpoints_of [output_net $buffer]] {
    set class [endpoint_class $pin $start]
    dict set endpoints [get_full_name $pin] [list $class $pin]
    if {$class ni $classes} {
      lappend classes $class
      dict incr buffers_by_end $class
    }
  }
  if {![llength $classes]} {
    dict incr buffers_by_end "no load"
  }
  if {[llength $classes] > 1} {
    dict incr shared [join [lsort $classes] " and "]
  }
}

# HOLD SLACK PER ENDPOINT
# One worst path per endpoint and corner, in ps
proc hold_slacks {pins corner} {
  set slacks {}
  if {![llength $pins]} {
    return $slacks
  }
  foreach path [find_timing_paths -path_delay min -corner $corner -to $pins \
                  -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

set pins_by_class {}
dict for {name entry} $endpoints {
  dict lappend pins_by_class [lindex $entry 0] [lindex $entry 1]
}

# REPORT
puts ""
puts "Hold buffers of [file tail $::env(DBD_IN)], placement parasitics, scan ports released"
puts "$buffer_count hold buffers, [dict size $endpoints] endpoints"
puts ""
set format "%-18s %8s %9s %9s %6s %9s %6s %8s"
puts [format $format "endpoint class" buffers endpoints "SS worst" "SS <0" "FF worst" "FF <0" "no check"]
foreach class [dict keys $buffers_by_end] {
  set pins {}
  if {[dict exists $pins_by_class $class]} {
    set pins [dict get $pins_by_class $class]
  }
  set figures {}
  set untimed {}
  foreach corner {SS FF} {
    set slacks [hold_slacks $pins $corner]
    set worst "-"
    set failing 0
    dict for {name slack} $slacks {
      if {$worst eq "-" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr failing
      }
    }
    if {$worst ne "-"} {
      set worst [format %.1f $worst]
    }
    lappend figures $worst $failing
    lappend untimed [expr {[llength $pins] - [dict size $slacks]}]
  }
  puts [format $format $class [dict get $buffers_by_end $class] [llength $pins] {*}$figures [join $untimed /]]
}
puts "Slack in ps with the buffers in place, worst and count below 0 at each corner."
puts "Logic inputs are no timing endpoints, so they show no slack."
puts "A buffer that feeds endpoints of several classes is counted in each:"
dict for {classes count} $shared {
  puts "  $count buffers feed $classes"
}
puts ""
puts [format "%-22s %8s" "start class" buffers]
foreach class [lsort [dict keys $buffers_by_start]] {
  puts [format "%-22s %8d" $class [dict get $buffers_by_start $class]]
}
