# Stowe-SCR parasitics of the routed database for the ECO

source flow/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Extract in a session of its own, because extraction drops the router's
# patches from the database that it reads
read_db $build/6_route.odb
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build/6_route.spef.tmp
file rename -force $build/6_route.spef.tmp $build/6_route.spef
