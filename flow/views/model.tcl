source [file join [file dirname [info script]] .. lib platform.tcl]

set_thread_count $::env(DBD_THREADS)
set corner $::env(DBD_CORNER)

read_db $::env(DBD_IN)

# LIBRARIES
# One corner a session, because with several loaded the model takes the
# slow delays at every corner. The macros have a typical view alone.
foreach vt {LVT RVT SLVT} {
  foreach {group release} $library_releases {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
  }
}
foreach macro $macro_names {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# TIMING
read_spef $::env(DBD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DBD_SDC)
report_parasitic_annotation

write_timing_model -library_name dbd_$corner -cell_name dbd $::env(DBD_OUT)
