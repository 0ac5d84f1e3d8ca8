# Stowe-SCR routed ECO

source flow/settings.tcl
source flow/spare_fix.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the routed database at both corners with extracted parasitics
read_db $build/6_route.odb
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
# The sign-off command's extraction, with its via resistances and its
# capacitance scale at each corner: a nominal extraction read at both
# corners gave 0.26 ns more setup slack than sign-off (run routed-eco-1).
read_spef -corner slow $build/6_2_parasitics/parasitics/slow_1p08V_125C.spef
read_spef -corner fast $build/6_2_parasitics/parasitics/fast_1p32V_m40C.spef
report_worst_slack -max
report_worst_slack -min

# Record each net's pins and each instance's place and master
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Take the fill out and open the global routes
remove_fillers
global_route -start_incremental

# Drop the tree's spacing rule on the clock port nets
# Their doubled spacing met the neighbouring pins at the north edge.
foreach name {core_clk ring_clk} {
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    dict set before $name {}
  }
}

# Buffer gated clocks that reach far from their gate
# A gate that drives its registers over a long wire gives them a clock slew
# over 150 ps at the typical corner, so a buffer is placed among them.
set gate_reach_max 60.0
set far_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  set sinks {}
  set reach 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      set sinks {}
      break
    }
    lappend sinks $iterm
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $sinks] == 0 || $reach < $gate_reach_max * [$block getDbUnitsPerMicron]} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_gate_buffer_$far_gates]
  set buffered [odb::dbNet_create $block eco_gate_buffer_${far_gates}_clk]
  $buffered setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  incr far_gates
}
puts "eco: $far_gates gated clocks buffered near their registers"

# Buffer registers that hang far from a tree buffer
# The tree builder left a few registers on an upper tree buffer, up to
# 1,038 um away, and six of them slewed at up to 180 ps at the typical corner
# against 150 ps (first ECO of run closure-64). The clock tree stage now
# buffers them (flow/cts.tcl); this pass catches any that the later stages
# leave. Sinks farther than the reach are grouped along x and each group gets
# a buffer at its centre.
set far_groups 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  lassign [[$inst findITerm X] getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] || [string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $tree_reach_max * $dbu} {
      lappend far [list $x $y $iterm]
    }
  }
  set groups {}
  foreach sink [lsort -integer -index 0 $far] {
    set last [lindex $groups end]
    if {[llength $last] > 0 && abs([lindex $sink 0] - [lindex $last 0 0]) + abs([lindex $sink 1] - [lindex $last 0 1]) < 100 * $dbu} {
      lset groups end [concat $last [list $sink]]
    } else {
      lappend groups [list $sink]
    }
  }
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_tree_buffer_$far_groups]
    set buffered [odb::dbNet_create $block eco_tree_buffer_${far_groups}_clk]
    $buffered setSigType CLOCK
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr far_groups
  }
}
puts "eco: $far_groups groups of far registers buffered below their tree buffers"

# Repair slew and capacitance, then setup and hold, with the extracted parasitics
# Routed wires load the SRAM outputs beyond their 64 fF limit. The ECO's own
# rerouting took 0.037 ns of the hold margin of 0.03 ns (run second-pass-64),
# and slew and load margins keep a rerouted net under its limit.
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
set_dont_use $hold_dont_use

# Repair setup with the scan controls held off, as in the func mode
# With scan_en free, setup repair stopped at +0.030 ns on a scan_en path to
# an SE pin, which neither sign-off mode times, since both hold scan_en by
# case analysis, and left a transform multiplier path at -0.020 ns for
# sign-off (first ECO of run closure-64). The controls are freed again for
# hold, so that shift paths are repaired.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize only the new and resized cells
# With every cell free, legalizing the 167 hold buffers and 32 diodes of run
# second-pass-64 moved neighbours enough that 1,462 nets were rerouted, and
# some came back with detours: a 14 fF net rose to 272 fF, with 4.6 ns of
# slew at the slow corner. Unchanged cells are locked around the legalizer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
fix_spares
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] unchanged cells held in place while legalizing"
global_connect

# Reroute every net whose pins changed or moved, and every wide clock net
# The incremental detailed router left 24 of the 38 trunk nets of the core_clk
# network open where it reworked their double-width wires near a pin (first
# ECO round of run network-64a), so those nets are routed afresh each time.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]
      || [$net getNonDefaultRule] ne "NULL"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to reroute"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/6_3_eco_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $droute_end_iter

# Repair antennas on the final wires, then check
# Diodes placed ahead of the reroute missed two nets whose hold buffers were
# routed after them (run second-pass-64). repair_antennas on the detailed
# wires left guides that the detailed router refused (DRT-0352), so each
# round puts a diode beside every gate of the nets over the ratio, legalizes
# only the diodes, and reroutes those nets.
proc eco_antenna_nets {report_file} {
  file delete -force $report_file
  check_antennas -report_file $report_file
  set nets {}
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach line [split [read $report] "\n"] {
      if {[regexp {^Net: (\S+)} $line -> name]} {
        lappend nets $name
      }
    }
    close $report
  }
  return [lsort -unique $nets]
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
set antenna_round 0
while {[llength [set antenna_nets [eco_antenna_nets $build/6_3_eco_antenna.rpt]]] > 0 && $antenna_round < 3} {
  global_route -start_incremental
  set diodes {}
  foreach name $antenna_nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [$inst getMaster] eq $diode_master} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master eco_diode_$diode_count]
      [$diode findITerm A] connect $net
      lassign [$iterm getAvgXY] found x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend diodes $diode
      incr diode_count
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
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
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build/6_3_eco_drc.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter $droute_end_iter
  incr antenna_round
  puts "eco: antenna round $antenna_round, [llength $antenna_nets] nets, [llength $diodes] diodes"
}
puts "eco: $antenna_round rounds of antenna repair on the routed wires, [llength $antenna_nets] nets left"

# Fill again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

fix_spares
write_db $build/6_3_eco.odb.tmp
file rename -force $build/6_3_eco.odb.tmp $build/6_3_eco.odb
