set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir lib supply.tcl]
source [file join $flow_dir lib clock.tcl]
source [file join $flow_dir lib netlist.tcl]

set build $::env(DBD_BUILD)
set_thread_count $::env(DBD_THREADS)

read_db $::env(DBD_IN)
read_platform_corners
set ::clock_tree_built 1
read_sdc $::env(DBD_SDC)
set_platform_rc
set_platform_dont_use
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# DEAD CELLS
# Cells that drive nothing, left by synthesis or by the tree edits, go
# before the parasitics are estimated, since an edit after the estimate
# stops the repairs (EST-0104).
puts "cts repair: [remove_dead_cells] cells without loads removed"

estimate_parasitics -placement

# TIMING REPAIR
# Scan shift paths get their hold repair here too, with the test ports
# released and the shift mode's hold budget on the scan inputs.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_in*]
repair_design
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_supply_connections
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $build/cts.rpt
sta::redirect_file_begin $report
puts "Clock tree, slow and fast corners, placement parasitics, scan ports released"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
dict for {clock figures} [clock_sink_summary SS $build/cts_sinks.rpt] {
  lassign $figures count earliest latest mean
  puts [format "%s %d sinks, arrival %.1f to %.1f ps, mean %.1f, skew %.1f" $clock $count $earliest $latest $mean [expr {$latest - $earliest}]]
}
report_checks -path_delay max -group_path_count 3 -corner SS -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -corner FF -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach gate [get_cells u_clock_ctrl/*/u_icg] {
  report_checks -to [get_pins [get_full_name $gate]/ENA] -path_delay max -corner SS -format end
}
sta::redirect_file_end
write_def [file rootname $::env(DBD_OUT)].def
write_db $::env(DBD_OUT)
