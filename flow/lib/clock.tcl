# Nets of the tree below net, reached through buffers and inverters only.
proc clock_subtree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The net below net whose driver is nearest to box and that clocks flops.
proc nearest_leaf_net {net box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best $net
  set best_distance ""
  foreach candidate [clock_subtree_nets $net] {
    set driver NULL
    set flops 0
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$driver eq "NULL" || $flops == 0} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Clock pins of every flop and macro, with the clock that reaches them.
proc clock_sink_pins {} {
  set pins [sta::all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {clk wclk rclk} {
        set pin [get_pins -quiet [$inst getName]/$name]
        if {$pin ne "" && [lsearch -exact $pins $pin] < 0} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Latest rising clock arrival at pin in one corner, and the clock's name.
proc sink_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ (\\S+) \\^ \\(clock prop" [$path tag] -> clock]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $time > [lindex $found 1]} {
        set found [list $clock $time]
      }
    }
  }
  $paths finish
  return $found
}

# Per clock: sink count, earliest, latest and mean arrival in ps.
proc clock_sink_summary {corner {report ""}} {
  set summary {}
  sta::worst_slack_cmd max
  if {$report ne ""} {
    set out [open $report w]
    puts $out "pin clock arrival_ps ($corner)"
  }
  foreach pin [clock_sink_pins] {
    set found [sink_arrival $pin $corner]
    if {$found eq ""} {
      error "no propagated clock arrival at [get_full_name $pin] in $corner"
    }
    lassign $found clock time
    if {$report ne ""} {
      puts $out "[get_full_name $pin] $clock [format %.1f $time]"
    }
    dict lappend summary $clock $time
  }
  if {$report ne ""} {
    close $out
  }
  set result {}
  dict for {clock times} $summary {
    set count [llength $times]
    set sum [tcl::mathop::+ {*}$times]
    dict set result $clock [list $count [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$sum / $count}]]
  }
  return $result
}

# Takes a single-input buffer out of its net, its loads moving to its input.
proc remove_clock_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  foreach bterm [$out_net getBTerms] {
    error "clock buffer [$inst getName] drives port [$bterm getName]"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Buffers between a pin and the port, nearest the pin first.
proc clock_path_buffers {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list $buffers $net]
}

# Buffers and clock gates between a sink pin and the port, nearest first.
proc clock_path_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
    lappend cells $driver
  }
  return $cells
}

# Latest arrival of every clock sink, by pin name.
proc clock_sink_arrivals {corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [clock_sink_pins] {
    set found [sink_arrival $pin $corner]
    if {$found ne ""} {
      dict set arrivals [get_full_name $pin] [lindex $found 1]
    }
  }
  return $arrivals
}

# Removes the tree builder's padding buffers where the sinks below them
# arrive later on average than a target, lead ps ahead of the median of the
# sinks without padding, by more than a quarter step. Each removal is taken
# to save step ps. Returns the target and the count.
proc trim_clock_pads {arrivals step lead} {
  set block [ord::get_db_block]
  set below {}
  set unpadded {}
  foreach iterm [$block getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {!([regexp {^(SDF|DFF)} [$master getName]] && $pin eq "CLK") && !([$master isBlock] && $pin in {clk wclk rclk})} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]/$pin
    if {![dict exists $arrivals $name]} {
      continue
    }
    set padded 0
    foreach cell [clock_path_cells $iterm] {
      if {[string match *delaybuf* [$cell getName]]} {
        dict lappend below [$cell getName] $name
        set padded 1
      }
    }
    if {!$padded} {
      lappend unpadded [dict get $arrivals $name]
    }
  }
  set unpadded [lsort -real $unpadded]
  set target [expr {[lindex $unpadded [expr {[llength $unpadded] / 2}]] - $lead}]
  set removed 0
  while {1} {
    set worst ""
    set worst_excess 0
    dict for {pad sinks} $below {
      set sum 0.0
      foreach sink $sinks {
        set sum [expr {$sum + [dict get $arrivals $sink]}]
      }
      set excess [expr {$sum / [llength $sinks] - $target}]
      if {$excess > $worst_excess} {
        set worst $pad
        set worst_excess $excess
      }
    }
    if {$worst eq "" || $worst_excess < $step / 4.0} {
      break
    }
    foreach sink [dict get $below $worst] {
      dict set arrivals $sink [expr {[dict get $arrivals $sink] - $step}]
    }
    remove_clock_buffer [$block findInst $worst]
    dict unset below $worst
    incr removed
  }
  return [list $target $removed]
}

# Under each leaf clock gate, takes out a root buffer that only drives other
# buffers, so that the gate drives them itself. A gate with more than
# small_limit children takes the large master. Returns the count.
proc flatten_gate_roots {small_master large_master small_limit} {
  set block [ord::get_db_block]
  set small [[ord::get_db] findMaster $small_master]
  set large [[ord::get_db] findMaster $large_master]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_ctrl/* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set root [lindex $loads 0]
    if {![regexp {^BUF} [[$root getMaster] getName]]} {
      continue
    }
    set children 0
    set only_buffers 1
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr children
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set only_buffers 0
        }
      }
    }
    if {!$only_buffers || $children > 16} {
      continue
    }
    remove_clock_buffer $root
    if {$children > $small_limit} {
      $inst swapMaster $large
    } else {
      $inst swapMaster $small
    }
    incr count
  }
  return $count
}

# Adds a buffer at the head of each leaf net whose flops arrive on average
# more than margin ps before target. Returns the count.
proc pad_early_leaves {arrivals target margin buffer_cell} {
  set block [ord::get_db_block]
  set leaves {}
  foreach iterm [$block getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]/CLK
    if {[dict exists $arrivals $name]} {
      dict lappend leaves [[$iterm getNet] getName] [dict get $arrivals $name]
    }
  }
  set count 0
  dict for {net_name times} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean >= $target - $margin} {
      continue
    }
    set driver [net_driver [$block findNet $net_name]]
    lassign [$driver getLocation] x y
    insert_buffer -net $net_name -buffer_cell $buffer_cell \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clkbuf_pad_$count -net_name clknet_pad_$count
    incr count
  }
  return $count
}

# Gives the far sinks of each leaf net their own buffer. Sinks more than
# reach um from the net's driver are grouped, each group within span um of
# its first sink, and each group gets a buffer at its centre, fed from the
# net above the driver. Returns the number of buffers added.
proc split_long_leaves {reach span buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $driver $sinks]
    }
  }
  set added 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $dbu} {
        lappend far [list $iterm $x $y]
      }
    }
    set parent [[$driver findITerm A] getNet]
    while {[llength $far]} {
      lassign [lindex $far 0] first first_x first_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $span * $dbu} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set buffer [odb::dbInst_create $block $master clkbuf_far_$added]
      set group_net [odb::dbNet_create $block clknet_far_$added]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $group_net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr added
    }
  }
  return $added
}

# Pads each leaf net of clock whose earliest sink arrives before floor ps
# with one buffer at its head, unless its latest sink would then pass
# ceiling ps, taking pad ps for the buffer. The net that keeps the old name
# is renamed, so that parasitics read later by name do not stand for it.
# Returns the count.
proc pad_leaves_to_floor {clock floor ceiling pad buffer_cell prefix} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set leaves {}
  foreach pin [clock_sink_pins] {
    lassign [sink_arrival $pin SS] found time
    if {$found ne $clock} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] $time
  }
  set count 0
  foreach name [lsort [dict keys $leaves]] {
    set times [dict get $leaves $name]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    if {$early >= $floor || $late + $pad > $ceiling} {
      continue
    }
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [$driver getLocation] x y
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -net $name -buffer_cell $buffer_cell \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    set old [$block findNet $name]
    if {$old ne "NULL"} {
      $old rename ${prefix}_leaf_$index
    }
    incr count
  }
  return $count
}
