set flow_dir [file dirname [info script]]
source [file join $flow_dir lib platform.tcl]

set_thread_count $::env(DBD_THREADS)
read_db $::env(DBD_IN)
read_platform_corners
set_platform_rc

# The frozen database under the updated extraction rules. The database
# itself is not written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(DBD_OUT)
