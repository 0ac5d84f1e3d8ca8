# Stowe-SCR placement

source flow/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the grid database and the flow constraints
read_db $build/3_pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# Global placement
global_placement -density $place_density -timing_driven

# Repair slew, capacitance and fanout
repair_design -buffer_gain $buffer_gain

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the new buffers and check every supply pin
global_connect
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "place: $open_pins supply pins are unconnected"
}

write_db $build/4_place.odb.tmp
file rename -force $build/4_place.odb.tmp $build/4_place.odb
