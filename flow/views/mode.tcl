source [file join [file dirname [info script]] .. lib platform.tcl]

set_thread_count $::env(DBD_THREADS)

# The ports' reference registers are chosen from the clock arrivals, so the
# extracted parasitics are read at both corners ahead of the constraints.
read_db $::env(DBD_IN)
read_platform_corners
read_spef -corner SS $::env(DBD_SPEF)
read_spef -corner FF $::env(DBD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DBD_SDC)

write_sdc -no_timestamp $::env(DBD_OUT)
