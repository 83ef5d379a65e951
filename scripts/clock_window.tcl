source [file join [file dirname [info script]] .. flow lib platform.tcl]

# One corner per session, each with its own parasitics.
set corner $::env(DBD_CORNER)
set_thread_count $::env(DBD_THREADS)
read_db $::env(DBD_IN)
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach {group release} $library_releases {
    read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
  }
}
foreach macro $macro_names {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}
set ::clock_tree_built 1
read_sdc $::env(DBD_SDC)
set_platform_rc
read_spef -corner $corner $::env(DBD_SPEF)

# PATHS BETWEEN THE CLOCKS
foreach {launch capture} {clk_core clk_reg clk_reg clk_core} {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "clock window: no $check path from $launch to $capture at $corner"
      exit 1
    }
    set path [lindex $paths 0]
    puts [format "window %s %s %s %s %.1f %s" $corner $launch $capture $check \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}
