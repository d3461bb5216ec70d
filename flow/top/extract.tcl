source flow/top/session.tcl
set_thread_count $::env(THREADS)

# The routed database is extracted in a session of its own, because
# extraction drops the router's patches from the database it runs on.
read_db $::env(IN_DB)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
