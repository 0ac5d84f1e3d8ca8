# Stowe-SCR buffers beside the SRAM signal pins
# Sourced by flow/cts.tcl on the placed database, before repair.
#
# Routed, the SRAM data outputs drove up to 101.5 fF against their 64 fF
# limit, and three SRAM inputs slewed at up to 0.90 ns against 0.60 ns, on
# nets that reach across the die; repair_design on the routed database left
# them (runs first-pass-64 and routed-eco-1). Each SRAM output that has loads
# therefore gets a buffer beside its pin that drives every load, and each
# input driven by logic gets a buffer beside its pin that drives that pin
# alone. The pin keeps a short wire, which also holds the SRAM's input gates
# clear of the antenna rule. Tie-driven pins are left to the tie cells, which
# the floorplan groups along the SRAM's edge, and clock pins to the tree.

proc sram_pin_place {inst iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {double([$box yMax]) / $dbu + $::macro_halo + $::row_height}]
  } else {
    set y [expr {double([$box yMin]) / $dbu - $::macro_halo - 2 * $::row_height}]
  }
  return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

proc sram_pin_buffer {iterm master_name name direction} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  if {$direction eq "output"} {
    # The buffer takes every load; the SRAM pin drives the buffer alone
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $new_net
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  } else {
    # The buffer drives the SRAM pin alone
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  }
  lassign [sram_pin_place $inst $iterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set sram_outputs 0
set sram_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      if {[$other isOutputSignal]} {
        set driver [[[$other getInst] getMaster] getName]
      } else {
        incr loads
      }
    }
    if {[$iterm isOutputSignal]} {
      if {$loads + [llength [$net getBTerms]] == 0} {
        continue
      }
      sram_pin_buffer $iterm $sram_output_buffer sram_out_buffer_$sram_outputs output
      incr sram_outputs
    } else {
      if {$driver eq "" || [lsearch -exact [list [lindex $tie_high 0] [lindex $tie_low 0]] $driver] >= 0} {
        continue
      }
      sram_pin_buffer $iterm $sram_input_buffer sram_in_buffer_$sram_inputs input
      incr sram_inputs
    }
  }
}
puts [format "sram_pins: %d output and %d input buffers beside the SRAM pins" $sram_outputs $sram_inputs]
