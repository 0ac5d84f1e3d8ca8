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

# Fix the pass-through stages and their repeaters
source flow/pass_through.tcl

# Fence the north band's logic out of the south band for global placement
source flow/place_bands.tcl

# Global placement
global_placement -density $place_density -timing_driven
release_bands

# Place and fix the spare groups
source flow/spares.tcl

# Free the pass-through registers, so that repair can size them
foreach inst $pass_stage_insts {
  $inst setPlacementStatus PLACED
}

# Repair slew, capacitance and fanout
repair_design -buffer_gain $buffer_gain

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Free the nets between the pass-through repeaters
# They are kept only from the gain buffering above; later repair touches a
# net only on a violation, and antenna repair must be able to add diodes.
foreach net [[ord::get_db_block] getNets] {
  if {[string match pass_repeater_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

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
