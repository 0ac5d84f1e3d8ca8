# Stowe-SCR global routing

source flow/settings.tcl
source flow/spare_fix.tcl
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
set block [ord::get_db_block]

# Leave room on the lower layers for pin access
# Reductions of 0.65 on Metal2 and 0.5 on Metal3 left overflow that 30 extra
# iterations did not clear, where 0.4 and 0.3 routed without overflow.
foreach {layer adjustment} {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Put a diode beside each data input
# Hold buffers on an input net sit up to 114 um from its pin, and the wire
# from the pin is then an antenna at their gates: in run release-64a, 73
# pt_in_data nets broke the rule after the routed ECO's hold buffers and took
# three diode rounds and their detailed routes. A diode on the port net near
# its pin protects every gate that later repair puts on that net. Only the
# diodes are legalized.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set port_diodes {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {CLOCK POWER GROUND}
      || [$bterm getName] in {core_clk ring_clk}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 4000, ([$box yMin] + [$box yMax]) / 2))}]
  set diode [odb::dbInst_create $block $diode_master port_diode_[llength $port_diodes]]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend port_diodes $diode
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $port_diodes $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
fix_spares
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
puts "global_route: [llength $port_diodes] diodes beside the data inputs"

# Route globally
pin_access
global_route -congestion_report_file $build/6_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair with global route parasitics
repair_design
global_route -start_incremental
fix_spares
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
set_dont_use $hold_dont_use
repair_timing -hold -hold_margin $grt_hold_margin
repair_design
global_route -start_incremental
fix_spares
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
fix_spares
write_db $build/6_1_grt.odb.tmp
file rename -force $build/6_1_grt.odb.tmp $build/6_1_grt.odb

