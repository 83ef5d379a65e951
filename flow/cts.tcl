set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir lib supply.tcl]
source [file join $flow_dir lib clock.tcl]

set build $::env(DBD_BUILD)
set_thread_count $::env(DBD_THREADS)

read_db $::env(DBD_IN)
read_platform_corners
read_sdc $::env(DBD_SDC)
set_platform_rc
set_platform_dont_use
set_routing_layers -signal M2-M7 -clock M5-M7

# The platform's clock wire estimate is 51 ohm/um, the M5 trunk has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the ten macros on a tree of their own, clocked
# far from their flops. They are taken off and hung on the flop tree after.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend sram_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_pins] macro clock pins taken off the tree"

# TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load \
  -repair_clock_nets

# LEAF GATES
# Below a leaf gate the tree builder puts one root buffer that only drives
# the next level. The gate, upsized, drives that level itself. An ICGx4 with
# 16 children took 60 ps and passed a 90 ps slew to the next level in the
# first full pass, so a gate with more than six takes the ICGx8DC.
puts "cts: [flatten_gate_roots ICGx4_ASAP7_75t_L ICGx8DC_ASAP7_75t_L 6] leaf gate root buffers removed"

# ROOT GATES FROM THE PORT
# The tree builder buffers the port's net as if its eight sinks were spread
# out, which costs two stages on every path, and pads the gates of the
# shallow units at the root. In the first full pass that pad (46 ps) sat
# ahead of the ingest and decision gates, whose latest leaves were then the
# latest of the block. The root gates sit beside the port, so each is driven
# from it directly. The shallow units' early leaves are padded below.
# The enables lose the same time, and timing repair buffers them.
set port_net [[$block findBTerm clk_core] getNet]
foreach inst [$block getInsts] {
  if {![string match u_clock_ctrl/* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [clock_path_buffers $clock_pin] buffers top
  if {$top ne $port_net} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $port_net
  puts "cts: [$inst getName] driven from the port"
}
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net ne "NULL" && [$out_net getSigType] eq "CLOCK" && [llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0} {
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      set removed 1
      incr unloaded
    }
  }
}
puts "cts: $unloaded clock buffers left without loads removed"

# FAR SINKS
# A small gated group can have its flops at both ends of the die, and the
# tree builder then drives them from one buffer over a long wire. In the
# first full pass such a leaf put 114 ps of slew on 11 clock pins at TT.
# Sinks over 30 um from their leaf buffer get a buffer of their own, fed
# one level higher.
puts "cts: [split_long_leaves 30.0 15.0 BUFx4_ASAP7_75t_L] buffers added for far sinks"
detailed_placement

# PADDING
# The tree builder pads branches to its own estimate of the latest one, and
# overshoots. Padding buffers are removed where the sinks below them arrive
# later than a target 10 ps ahead of the median of the unpadded sinks, by a
# quarter of a buffer or more. The lead and the low bar keep the latest sinks
# under the insertion aim, since the tails of the deep branches outlast their
# means: the lane tree kept three pads at its root (about 90 ps) under a bar
# of half a buffer, and its banks were the latest sinks. Leaf nets that
# arrive more than 20 ps before the target get a buffer at their head, up to
# three deep.
set ::clock_tree_built 1
read_sdc $::env(DBD_SDC)
estimate_parasitics -placement
lassign [trim_clock_pads [clock_sink_arrivals SS] 29.0 10.0] target removed
puts [format "cts: %d padding buffers removed, aiming at %.1f ps" $removed $target]
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set padded [pad_early_leaves [clock_sink_arrivals SS] $target 20.0 BUFx4_ASAP7_75t_L]
  puts "cts: $padded early leaf nets padded"
  estimate_parasitics -placement
  if {$padded == 0} {
    break
  }
}

# MACRO CLOCK PINS
# Each macro gets its own buffer beside its clock pins, fed from the net
# that drives its nearest leaf net, so that it arrives with the flops
# around it and the buffer's input wire stays short. Feeding the banks from
# the lane tree's root net put eight long wires on it, which clocked the
# banks and every lane flop 30 ps later.
set macro_pins {}
foreach pair $sram_pins {
  lassign $pair iterm net
  dict lappend macro_pins [$iterm getInst] $pair
}
set index 0
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {inst pairs} $macro_pins {
  lassign [lindex $pairs 0] iterm net
  set box [$iterm getBBox]
  set leaf [nearest_leaf_net $net $box]
  set parent $leaf
  set driver [net_driver $leaf]
  if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set parent [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set clock_net [odb::dbNet_create $block clknet_macro_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  set macro_box [$inst getBBox]
  if {[$box xCenter] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - 3000}]
  } else {
    set x [expr {[$macro_box xMax] + 1000}]
  }
  $buffer setLocation $x [$box yCenter]
  $buffer setPlacementStatus PLACED
  foreach pair $pairs {
    [lindex $pair 0] connect $clock_net
  }
  puts "cts: [$inst getName] clocked from [$parent getName], above [$leaf getName]"
  incr index
}
estimate_parasitics -placement
global_connect

# CONSTRAINTS WITH THE TREE
read_sdc $::env(DBD_SDC)
detailed_placement
estimate_parasitics -placement

# REGISTER CLOCK BALANCE
# The register tree is small and arrives early. Buffers at its root bring
# its mean arrival to 15 ps ahead of the core clock's on placement
# estimates. Extraction in the first full pass moved the core clock's mean
# 25 ps earlier than its estimate and the register clock's only 8 ps, so
# the two end up about level on the routed database.
set reg_lead 15.0
set port_location [[[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox] ll]
set delay_index 0
for {set round 0} {$round < 4} {incr round} {
  set summary [clock_sink_summary SS]
  set gap [expr {[lindex [dict get $summary clk_core] 3] - [lindex [dict get $summary clk_reg] 3]}]
  puts [format "cts: clk_reg mean arrival %.1f ps before clk_core" $gap]
  set count [expr {round(($gap - $reg_lead) / 30.0)}]
  if {$count < 1} {
    break
  }
  for {set i 0} {$i < $count} {incr i} {
    set root_net [[$block findBTerm clk_reg] getNet]
    insert_buffer -net [$root_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {[lindex $port_location 0] / 1000.0 + 1.0}] [expr {2.5 + $delay_index * 0.27}]] \
      -buffer_name clkbuf_reg_delay_$delay_index -net_name clknet_reg_delay_$delay_index
    incr delay_index
  }
  detailed_placement
  estimate_parasitics -placement
}

# SCAN CHAINS
source [file join $flow_dir scan_restitch.tcl]
detailed_placement

dict for {clock figures} [clock_sink_summary SS $build/cts_tree_sinks.rpt] {
  lassign $figures count earliest latest mean
  puts [format "cts: %s %d sinks, arrival %.1f to %.1f ps, mean %.1f, skew %.1f" $clock $count $earliest $latest $mean [expr {$latest - $earliest}]]
}
write_db $::env(DBD_OUT)
