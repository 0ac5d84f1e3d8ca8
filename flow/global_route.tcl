# Stowe-SCR global routing

source flow/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the tree database at both corners
read_db $build/5_cts.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# Leave room on the lower layers for pin access
# Reductions of 0.65 on Metal2 and 0.5 on Metal3 left overflow that 30 extra
# iterations did not clear, where 0.4 and 0.3 routed without overflow.
foreach {layer adjustment} {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
pin_access
global_route -congestion_report_file $build/6_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair with global route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
set_dont_use $hold_dont_use
repair_timing -hold -hold_margin $hold_margin
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Protect gates from long wires
repair_antennas -ratio_margin $antenna_margin -iterations 5
check_antennas

# Fill the rows before detailed routing
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build/6_1_grt.odb.tmp
file rename -force $build/6_1_grt.odb.tmp $build/6_1_grt.odb

