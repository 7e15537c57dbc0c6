source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
set_thread_count $threads

# parasitics of the routed wires for the ECO, in a session of their own: extraction drops the router's
# patches from the database it reads
read_db $build/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
