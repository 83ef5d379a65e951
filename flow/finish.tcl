set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]
source [file join $flow_dir lib supply.tcl]
source [file join $flow_dir lib clock.tcl]

set build $::env(DBD_BUILD)
set_thread_count $::env(DBD_THREADS)

read_db $::env(DBD_IN)
read_platform_corners
set ::clock_tree_built 1
read_sdc $::env(DBD_SDC)
set_platform_rc

set final [file rootname $::env(DBD_OUT)]
global_connect
check_supply_connections

# VIEWS
# The database and the DEF come before extraction, which drops the
# router's patches.
write_def $final.def
write_verilog $final.v
write_db $final.tmp.odb

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $final.spef
}

set report $build/final.rpt
sta::redirect_file_begin $report
puts "Routed design, slow and fast corners, extracted parasitics, functional mode"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
dict for {clock figures} [clock_sink_summary SS $build/final_sinks.rpt] {
  lassign $figures count earliest latest mean
  puts [format "%s %d sinks, arrival %.1f to %.1f ps, mean %.1f, skew %.1f" $clock $count $earliest $latest $mean [expr {$latest - $earliest}]]
}
report_checks -path_delay max -group_path_count 3 -corner SS -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -corner FF -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

file rename -force $final.tmp.odb $::env(DBD_OUT)
