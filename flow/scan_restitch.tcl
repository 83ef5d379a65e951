set block [ord::get_db_block]

proc chain_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan port $name is missing or unconnected"
  }
  return [$bterm getNet]
}

# The flop whose SI a net reaches, directly or through buffers, and the net
# at its SI pin.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
      return [list [$iterm getInst] $net]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set next [scan_next [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

proc reaches {net target} {
  if {$net eq $target} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      if {[reaches [[$inst findITerm Y] getNet] $target]} {
        return 1
      }
    }
  }
  return 0
}

# CHAINS AS STITCHED AT PLACEMENT
# Each chain is walked from its scan input through SI and QN to its output
# gate. The input port's own buffer stays at the head of the chain.
set chains {}
set chain_heads {}
for {set index 0} {$index < 16} {incr index} {
  set net [chain_port_net "scan_in\[$index\]"]
  set members {}
  set head ""
  while {[set next [scan_next $net]] ne ""} {
    lassign $next flop si_net
    if {$head eq ""} {
      set head $si_net
    }
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $members] > 20000} {
      error "scan chain $index does not end"
    }
  }
  set gate [$block findInst scan_out_gate_$index]
  if {$gate eq "NULL" || ![reaches $net [[$gate findITerm A] getNet]]} {
    error "scan chain $index does not end at scan_out_gate_$index"
  }
  lappend chains $members
  lappend chain_heads $head
}

# DOMAIN OF EACH CHAIN
# Every chain lies in one clock domain. The clock port is found by walking
# up from the first flop's clock pin through buffers and gates.
proc clock_root_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[regexp {^ICG} [[$driver getMaster] getName]]} {
        set next [[$driver findITerm CLK] getNet]
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set domain_chains [dict create]
set index 0
foreach members $chains {
  set domain [clock_root_port [[[lindex $members 0] findITerm CLK] getNet]]
  if {$domain ni {clk_core clk_reg}} {
    error "scan chain $index is clocked from '$domain'"
  }
  dict lappend domain_chains $domain $index
  incr index
}

# ORDER BY CLOCK LEAF
# Flops on one leaf net share their clock arrival, so a shift path between
# them needs no hold buffer. The placement order of each domain is kept at
# the scale of leaf groups: a group takes the mean position of its flops,
# and its flops follow each other in their old order. The domain is then
# cut again into its chains, within one flop of each other.
set report [open $::env(DBD_BUILD)/scan_chains.txt w]
set boundaries 0
dict for {domain indices} $domain_chains {
  set order {}
  foreach index $indices {
    lappend order {*}[lindex $chains $index]
  }
  set groups [dict create]
  set position 0
  foreach flop $order {
    dict lappend groups [[$flop findITerm CLK] getNet] [list $flop $position]
    incr position
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 0]
    }
  }

  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set total [llength $order]
  set count [llength $indices]
  set slot 0
  foreach index $indices {
    set first [expr {($slot * $total) / $count}]
    set last [expr {(($slot + 1) * $total) / $count - 1}]
    set members [lrange $order $first $last]
    set previous [lindex $chain_heads $index]
    set previous_leaf ""
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[regsub -all {[^A-Za-z0-9_]} [$flop getName] _]"]
        [$flop findITerm QN] connect $previous
      }
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr boundaries
      }
      set previous_leaf $leaf
    }
    set gate_pin [[$block findInst scan_out_gate_$index] findITerm A]
    $gate_pin disconnect
    $gate_pin connect $previous

    puts $report "chain $index domain $domain length [llength $members] in scan_in\[$index\] out scan_out\[$index\]"
    foreach flop $members {
      puts $report "  [$flop getName]"
    }
    incr slot
  }
  puts "scan restitch: $domain [dict size $groups] leaf groups in [llength $indices] chains"
}

# Buffers that drove only old SI pins, and nets left with only a scan
# flop's QN on them, are removed.
set removed_buffers 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] > 0 || [llength [$out getITerms]] > 1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed_buffers
    set found 1
  }
}
set removed 0
set scan_nets {}
foreach net [$block getNets] {
  if {[string match scan_q_* [$net getName]]} {
    lappend scan_nets $net
  }
}
foreach net $scan_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    incr removed
  }
}

# Synchronizer first stages stay out of the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^DFF} [$master getName]]} {
    continue
  }
  set port ""
  set net [[$inst findITerm D] getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  puts $report "exempt [$inst getName] first stage behind $port"
}
close $report
puts "scan restitch: $boundaries shift paths cross between leaf nets, $removed_buffers unused buffers and $removed unused scan nets removed"
