# Stowe-SCR detailed routing

source flow/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the globally routed database
read_db $build/6_1_grt.odb
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# Route in detail
# The router's markers fell to 2 by its 25th iteration and stayed there to its
# 64th (run first-pass-64), so it stops at the settings' iteration count.
detailed_route -output_drc $build/6_route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $droute_end_iter
check_antennas

write_db $build/6_route.odb.tmp
file rename -force $build/6_route.odb.tmp $build/6_route.odb
