# Stowe-SCR final database and hand-off views

source flow/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the routed database after the second ECO round
read_db $build/6_5_eco.odb
foreach lib $slow_libs {
  read_liberty $lib
}

# Check the routed wires
check_antennas
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "finish: $open_pins supply pins are unconnected"
}

# Write the database, DEF, netlist and abstract before extraction
write_db $build/7_final.odb.tmp
file rename -force $build/7_final.odb.tmp $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells $fill_cells $build/7_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/7_final_pg.v
write_abstract_lef -bloat_occupied_layers $build/stowe_scr.lef
source flow/spare_list.tcl

# Extract parasitics for hand-off
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build/stowe_scr.spef
