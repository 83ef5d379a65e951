set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_[regsub -all {[^A-Za-z0-9_]} $name _]"]
    $bterm connect $net
  }
  return $net
}

# CLOCK DOMAINS
# Walk from each flop's clock pin through buffers, inverters and clock gates
# back to the clock port.
set clock_port_cache [dict create]
proc clock_port_of {net} {
  global clock_port_cache
  set visited {}
  while {$net ne "NULL"} {
    if {[dict exists $clock_port_cache $net]} {
      set port [dict get $clock_port_cache $net]
      break
    }
    lappend visited $net
    set port ""
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port ne ""} {
      break
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master_name [[$driver getMaster] getName]
      if {[regexp {^ICG} $master_name]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB[0-9]|CKINV)} $master_name]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  foreach seen $visited {
    dict set clock_port_cache $seen $port
  }
  return $port
}

set dbu [$block getDbUnitsPerMicron]
set domains [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', not clk_core or clk_reg"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}

# CHAIN COUNT PER DOMAIN
set core_flops [llength [dict get $domains clk_core]]
set reg_flops [llength [dict get $domains clk_reg]]
if {$core_flops == 0 || $reg_flops == 0} {
  error "found $core_flops clk_core and $reg_flops clk_reg scan flops, both domains need one"
}
set reg_chains [expr {max(1, round(double($chain_count) * $reg_flops / ($core_flops + $reg_flops)))}]
set chain_plan [list clk_core [expr {$chain_count - $reg_chains}] clk_reg $reg_chains]

# ORDER BY LOCATION
# Each domain is cut into two bands a chain, of equal flop count from south
# to north. A chain runs east along its first band and back west along the
# second, and the band sizes keep the chains of a domain within one flop.
set chains {}
foreach {domain count} $chain_plan {
  set flops [lsort -integer -index 2 [dict get $domains $domain]]
  set total [llength $flops]
  set bands [expr {2 * $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members {}
    for {set half 0} {$half < 2} {incr half} {
      set band [expr {2 * $chain + $half}]
      set first [expr {($band * $total) / $bands}]
      set last [expr {(($band + 1) * $total) / $bands - 1}]
      set band_flops [lsort -integer -index 1 [lrange $flops $first $last]]
      if {$half == 1} {
        set band_flops [lreverse $band_flops]
      }
      foreach flop $band_flops {
        lappend members [lindex $flop 0]
      }
    }
    lappend chains [list $domain $members]
  }
}

# STITCH
set scan_enable [port_net scan_en]
set test_mode [port_net test_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set core [$block getCoreArea]
set report [open $::env(DBD_BUILD)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain members
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $members {
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[regsub -all {[^A-Za-z0-9_]} [$flop getName] _]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The scan output is held low outside test mode. The tie net that the RTL
  # gave it is dropped, with its tie cell once nothing else uses it.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} {
    error "port scan_out\[$index\] is missing"
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  $out_port connect $out_net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $out_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts $report "chain $index domain $domain length [llength $members] in scan_in\[$index\] out scan_out\[$index\]"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
  incr index
}
foreach stage $sync_first_stages {
  puts $report "exempt [lindex $stage 0] first stage behind [lindex $stage 1]"
}
close $report
puts "scan stitch: [llength $chains] chains, [dict get $chain_plan clk_core] in clk_core and $reg_chains in clk_reg"
