set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir lib supply.tcl]
source [file join $flow_dir lib clock.tcl]

set build $::env(DBD_BUILD)
set_thread_count $::env(DBD_THREADS)
set step all
if {[info exists ::env(DBD_ROUTE_STEP)]} {
  set step $::env(DBD_ROUTE_STEP)
}
if {$step ni {global all}} {
  error "DBD_ROUTE_STEP must be global or all, not '$step'"
}

read_db $::env(DBD_IN)
read_platform_corners
set ::clock_tree_built 1
read_sdc $::env(DBD_SDC)
set_platform_rc
set_platform_dont_use
set_wire_rc -clock -layer M6

set block [ord::get_db_block]

# LAYERS
# Signals use M2 to M7, with M1 left to the cells' pins and rails. Clock
# nets are kept on M6 and M7. The tree's delay follows its wire
# capacitance: on the routed database of run full-2, placement estimates at
# M7's resistance and capacitance per um put the latest clock sink 26 ps
# earlier than at M5's (329 against 355 ps), and in that run M5 carried 9%
# of its capacity and M7 0.1%, with a power strap every 2.7 um on M5.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# CLOCK NETS
# Trunk nets, which drive only buffers, clock gates and macros, get double
# spacing on M6 and M7. Leaf nets to the flops keep the default rule, because
# their pins sit in the dense rows. Double width as well left 7,295 rect-only
# markers on M5 after the first detailed routing pass: M5 to M7 take only
# the widths of their width tables (M5 0.024 um, then 0.12 um).
create_ndr -name clock_2s -spacing {M6 *2 M7 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_2s -net [$net getName]
    incr trunks
  }
}
puts "route: $trunks clock trunk nets at double spacing"

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/route_congestion.rpt -verbose

# REPAIRS
# On global-route parasitics, with the scan ports released as in the clock
# tree stage.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_in*]
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_timing.rpt
global_connect
check_supply_connections

estimate_parasitics -global_routing
set report $build/global_route.rpt
sta::redirect_file_begin $report
puts "Global route, slow and fast corners, global-route parasitics"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 3 -corner SS -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -corner FF -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
write_db $build/5_1_global_route.odb
if {$step eq "global"} {
  write_db $::env(DBD_OUT)
  exit
}

# FILL
# Fill and decap go in ahead of detailed routing, so that the router sees
# their rails.
# Each Vt has its own implant, so every flavour needs its own fill.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_supply_connections

# DETAILED ROUTE
detailed_route \
  -output_drc $build/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $::env(DBD_OUT)

# EXTRACTION
# After the database is written, because extraction drops the router's
# patches. The repair stage reads these parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(DBD_OUT)].spef
