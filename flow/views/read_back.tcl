source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] .. lib supply.tcl]

set_thread_count $::env(DBD_THREADS)
set view $::env(DBD_VIEW)
set name [file tail $view]

proc fail {message} {
  puts "views: $::name FAIL, $message"
  exit 1
}

# Runs a script and returns the warnings and errors that it printed.
proc messages_of {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} result]
  set messages [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} [utl::teeStringEnd]]
  if {$failed} {
    fail "stopped with '$result' after [llength $messages] messages, first: [lindex $messages 0]"
  }
  return $messages
}

# Links the netlist and returns the messages that the link printed.
proc link_netlist {netlist {liberty 1}} {
  read_platform_lef
  if {$liberty} {
    read_platform_liberty
  }
  return [messages_of {
    read_verilog $netlist
    link_design dbd
  }]
}

proc read_netlist {netlist} {
  set problems [link_netlist $netlist]
  if {[llength $problems]} {
    fail "[llength $problems] messages while linking [file tail $netlist], first: [lindex $problems 0]"
  }
}

proc physical_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      incr count
    }
  }
  return $count
}

switch $::env(DBD_KIND) {
  lef {
    # ABSTRACT
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $view
    set master [[ord::get_db] findMaster dbd]
    if {$master eq "NULL"} {
      fail "no macro dbd"
    }
    set signals 0
    set supply_layers {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach port [$mterm getMPins] {
          foreach box [$port getGeometry] {
            dict incr supply_layers [[$box getTechLayer] getName]
          }
        }
      } else {
        incr signals
      }
    }
    set blocked {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend blocked [$layer getName]
      }
    }
    set blocked [lsort -dictionary -unique $blocked]
    if {$signals == 0 || ![dict exists $supply_layers M8] || ![dict exists $supply_layers M9]} {
      fail "$signals signal pins, supply shapes on [dict keys $supply_layers]"
    }
    if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
      fail "obstructions on $blocked, expected M1 to M7"
    }
    set size [format "%.3f x %.3f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
    puts "views: $name PASS, macro dbd $size, $signals signal pins, supply pins with [dict get $supply_layers M8] shapes on M8 and [dict get $supply_layers M9] on M9, obstructions on M1 to M7"
  }

  liberty {
    # TIMING MODEL
    # The model must carry every pin of the abstract.
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $::env(DBD_LEF)
    set problems [messages_of {
      read_liberty $view
    }]
    if {[llength $problems]} {
      fail "[llength $problems] messages, first: [lindex $problems 0]"
    }
    set cells [get_lib_cells */dbd]
    if {[llength $cells] != 1} {
      fail "[llength $cells] cells named dbd"
    }
    set cell [lindex $cells 0]
    set missing {}
    foreach mterm [[[ord::get_db] findMaster dbd] getMTerms] {
      if {[$cell find_liberty_port [$mterm getName]] eq "NULL"} {
        lappend missing [$mterm getName]
      }
    }
    if {[llength $missing]} {
      fail "[llength $missing] pins of the abstract missing, first: [lindex $missing 0]"
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} {
      fail "no timing arcs"
    }
    set library [get_name [$cell liberty_library]]

    # LEAKAGE
    # OpenSTA has no query for a cell's leakage, so it is read as the power of
    # a one-instance design, which also applies the model's leakage_power_unit.
    set leakage ""
    if {[info exists ::env(DBD_LEAKAGE)]} {
      package require json
      set corner $::env(DBD_CORNER)
      set figures [file tail $::env(DBD_LEAKAGE)]
      set channel [open $::env(DBD_LEAKAGE)]
      set facts [json::json2dict [read $channel]]
      close $channel
      if {[catch {dict get $facts leakage_uw total $corner} expected] || ![string is double -strict $expected] ||
          $expected <= 0} {
        fail "no standard-cell leakage at $corner in $figures"
      }
      set channel [open $view]
      set attributes [regexp -all -line {^\s*cell_leakage_power\s*:} [read $channel]]
      close $channel
      if {$attributes != 1} {
        fail "$attributes cell_leakage_power attributes, expected 1"
      }
      set channel [file tempfile probe_netlist .v]
      puts $channel "module leakage_probe ();\n  dbd probe ();\nendmodule"
      close $channel
      set problems [messages_of {
        read_verilog $probe_netlist
        link_design leakage_probe
      }]
      file delete $probe_netlist
      if {[llength $problems]} {
        fail "[llength $problems] messages while linking one instance of dbd, first: [lindex $problems 0]"
      }
      set read [expr {[lindex [sta::instance_power [sta::find_instance probe] [sta::cmd_scene]] 2] * 1e6}]
      if {abs($read - $expected) > 1e-6 * $expected} {
        fail [format "leakage %.3f uW read, %.3f uW at %s in %s" $read $expected $corner $figures]
      }
      set leakage [format ", leakage %.3f uW as in %s at %s" $read $figures $corner]
    }
    puts "views: $name PASS, library $library, cell dbd with every pin of the abstract, $arcs timing arc sets$leakage"
  }

  netlist {
    # NETLIST
    # The physical netlist is linked against the cells' LEF alone, because
    # fill, tap and decap have no timing view and the SRAMs' Liberty has no
    # supply pins. Its only messages are then that no Liberty was read.
    set problems [link_netlist $view [expr {!$::env(DBD_PHYSICAL)}]]
    set block [ord::get_db_block]
    set expected 0
    foreach line $problems {
      if {$::env(DBD_PHYSICAL) && [regexp {ORD-2011\] LEF master \S+ has no liberty cell} $line]} {
        incr expected
        continue
      }
      fail "unexpected message while linking, $line"
    }
    set instances [llength [$block getInsts]]
    set physical [physical_count]
    set macros 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        incr macros
      }
    }
    if {$macros != 10} {
      fail "$macros SRAM macros, expected 10"
    }
    if {$::env(DBD_PHYSICAL)} {
      if {$physical == 0} {
        fail "no fill, tap or decap cell"
      }
      if {[catch {check_supply_connections} result]} {
        fail $result
      }
      puts "views: $name PASS, linked with $instances instances ($physical fill, tap and decap, $macros SRAMs), every supply pin on VDD or VSS, $expected masters without Liberty as expected"
    } else {
      if {$physical != 0} {
        fail "$physical fill, tap or decap cells"
      }
      puts "views: $name PASS, linked with $instances instances ($macros SRAMs) without a message, no fill, tap or decap cell"
    }
  }

  spef {
    # PARASITICS
    # A driver whose net has no load has no wire and no record, which the
    # timer counts as unannotated. Every other unannotated driver fails.
    read_netlist $::env(DBD_NETLIST)
    set block [ord::get_db_block]
    set problems [messages_of {
      read_spef $view
    }]
    if {[llength $problems]} {
      fail "[llength $problems] messages, first: [lindex $problems 0]"
    }
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set report [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      fail "annotation report not understood"
    }
    set listed 0
    set loaded {}
    foreach line [split $report \n] {
      if {![regexp {^ (\S+)$} $line -> driver]} {
        continue
      }
      incr listed
      set slash [string last / $driver]
      set inst [$block findInst [string range $driver 0 [expr {$slash - 1}]]]
      if {$slash > 0 && $inst ne "NULL"} {
        set term [$inst findITerm [string range $driver [expr {$slash + 1}] end]]
      } else {
        set term [$block findBTerm $driver]
      }
      if {$term eq "NULL"} {
        fail "unannotated driver $driver not found in the netlist"
      }
      set net [$term getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded $driver
      }
    }
    if {$listed != $unannotated} {
      fail "$unannotated unannotated drivers reported, $listed listed"
    }
    if {$partial != 0 || [llength $loaded]} {
      fail "$partial partially unannotated drivers, [llength $loaded] unannotated drivers with a load, first: [lindex $loaded 0]"
    }
    puts "views: $name PASS, read on [file tail $::env(DBD_NETLIST)], $unannotated unannotated drivers, all on nets without a load, none partial"
  }

  sdc {
    # CONSTRAINTS
    read_netlist $::env(DBD_NETLIST)
    set problems [messages_of {
      read_sdc $view
    }]
    if {[llength $problems]} {
      fail "[llength $problems] messages, first: [lindex $problems 0]"
    }
    set clocks {}
    set periods {}
    foreach clock [all_clocks] {
      lappend clocks [get_name $clock]
      lappend periods [format "%s %.0f ps" [get_name $clock] [get_property $clock period]]
    }
    if {[lsort $clocks] ne {clk_core clk_reg}} {
      fail "clocks $clocks, expected clk_core and clk_reg"
    }
    puts "views: $name PASS, read on [file tail $::env(DBD_NETLIST)] without a message, [join $periods {, }]"
  }

  default {
    fail "unknown kind $::env(DBD_KIND)"
  }
}
