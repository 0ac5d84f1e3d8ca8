# Stowe-SCR saturation status ECO

source flow/settings.tcl
set base $::env(ECO_BASE)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the release 1.1 final database
read_db $base/7_final.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Look up objects by the names that the netlists give
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_net {name} {
  set net [$::block findNet [eco_db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [$::block findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the database"
  }
  return $inst
}

proc eco_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record each net's pins and each start cell's place
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [eco_net_pins $net]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    dict set start_cells [$inst getName] [$inst getLocation]
  }
}

# Take the fill out and open the global routes
remove_fillers
global_route -start_incremental

# Read the patch
set patch [open $::env(ECO_PATCH)]
set cells {}
set registers {}
set pins {}
set reconnects {}
set clocks {}
foreach line [split [read $patch] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    cell {
      lappend cells [lrange $line 1 2]
    }
    register {
      lappend cells [lrange $line 1 2]
      lappend registers [lindex $line 1]
    }
    pin {
      lappend pins [lrange $line 1 end]
    }
    reconnect {
      lappend reconnects [lrange $line 1 end]
    }
    clock {
      lappend clocks [lrange $line 1 end]
    }
    default {
      error "eco: unread patch line: $line"
    }
  }
}
close $patch
puts "eco: patch of [llength $cells] cells, [llength $registers] of them registers, [llength $reconnects] changed register inputs"

# Create the new cells and nets
set new_insts {}
foreach cell $cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [eco_db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  dict set new_insts $name $inst
}
set new_nets [dict create]
proc eco_patch_net {kind name} {
  if {$kind eq "existing"} {
    return [eco_find_net $name]
  }
  if {$kind ne "net"} {
    error "eco: unread net reference $kind $name"
  }
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block [eco_db_name $name]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block [eco_db_name saturation_$name]]
    }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

# Connect the new cells
# A pin on an existing net is tied to it for now, and moved to the nearest
# buffered copy of that net once the new cells have places.
set existing_pins {}
foreach pin $pins {
  lassign $pin inst_name pin_name kind net_name
  set iterm [[dict get $new_insts $inst_name] findITerm $pin_name]
  $iterm connect [eco_patch_net $kind $net_name]
  if {$kind eq "existing"} {
    lappend existing_pins $iterm
  }
}

# Collect the old cones of the changed register inputs
proc eco_fanin_cone {net cone_var} {
  upvar $cone_var cone
  set driver [eco_driver_of $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match sg13g2_slgcp* [$master getName]]
      || [dict exists $cone [$inst getName]]} {
    return
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      eco_fanin_cone [$iterm getNet] cone
    }
  }
}

set old_cones [dict create]
foreach reconnect $reconnects {
  lassign $reconnect inst_name pin_name kind net_name
  set iterm [[eco_find_inst $inst_name] findITerm $pin_name]
  eco_fanin_cone [$iterm getNet] old_cones
  $iterm disconnect
  $iterm connect [eco_patch_net $kind $net_name]
}

# Remove the old cone cells that no longer drive anything
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  dict for {name inst} $old_cones {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          $iterm disconnect
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
      }
      lappend removed $name
      odb::dbInst_destroy $inst
      dict unset old_cones $name
      set sweeping 1
    }
  }
}
puts "eco: [llength $removed] cells of the old cones removed, [dict size $old_cones] kept for other loads"

# Find each new cell's band from the registers it feeds
# The output reorder's new cells stay in the south band and the rest in the
# north band, so that only register outputs cross the middle row.
set middle {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] > 150 * $dbu && [$box yMin] < 350 * $dbu} {
    lappend middle [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set middle [lsort -integer -index 0 $middle]
set band_edge [lindex $middle 0 2]
set north_edge [expr {[lindex $middle 0 3] + round($macro_halo * $dbu)}]

set band [dict create]
set pending {}
foreach name $registers {
  set inst [dict get $new_insts $name]
  dict set band $inst [expr {[string match u_output.* $name] ? "south" : "north"}]
  lappend pending $inst
}
foreach reconnect $reconnects {
  set inst [eco_find_inst [lindex $reconnect 0]]
  dict set band $inst [expr {[string match u_output.* [lindex $reconnect 0]] ? "south" : "north"}]
  lappend pending $inst
}
while {[llength $pending] > 0} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK SCD SCE}} {
      continue
    }
    set driver [eco_driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[lsearch -exact [dict values $new_insts] $source] >= 0 && ![dict exists $band $source]
        && ![[$source getMaster] isSequential]} {
      dict set band $source [dict get $band $inst]
      lappend pending $source
    }
  }
}

# Give each new cell a first place
# Logic goes to the mean of the cells it connects to, within its band. An
# output event register goes beside the logic in front of it, so that the
# events are registered at their source.
proc eco_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [eco_inst_center [$iterm getInst]] x y
  }
  return [list $x $y]
}

proc eco_seed_place {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  set register [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$register && [string match u_output.* [$inst getName]] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      if {[llength [$net getITerms]] > 12 && ![$other isOutputSignal]} {
        continue
      }
      lassign [eco_pin_point $other] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list $count $sum_x $sum_y]
}

dict for {name inst} $new_insts {
  $inst setPlacementStatus NONE
}
for {set round 0} {$round < 30} {incr round} {
  dict for {name inst} $new_insts {
    lassign [eco_seed_place $inst] count sum_x sum_y
    if {$count > 0} {
      set y [expr {$sum_y / $count}]
      if {[dict exists $band $inst] && [dict get $band $inst] eq "south"} {
        set y [expr {min($y, $band_edge - round($macro_halo * $dbu))}]
      } else {
        set y [expr {max($y, $north_edge)}]
      }
      $inst setLocation [expr {$sum_x / $count}] $y
      $inst setPlacementStatus PLACED
    }
  }
}
dict for {name inst} $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: $name has no placed neighbour"
  }
}

# Move pins on existing nets to the nearest buffered copy
# Reset, scan enable and other wide nets reach the new cells through their
# own buffer trees, so each pin takes the copy whose driver lies nearest.
proc eco_net_copies {net} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach iterm [[lindex $copies $i] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [$master getName]]
          || [string match clock_* [[$iterm getInst] getName]]} {
        continue
      }
      set out [[$iterm getInst] findITerm X]
      if {[$out getNet] ne "NULL"} {
        lappend copies [$out getNet]
      }
    }
  }
  return $copies
}

proc eco_fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

proc eco_nearest_copy {net x y} {
  set best {}
  set best_distance -1
  foreach copy [eco_net_copies $net] {
    set driver [eco_driver_of $copy]
    if {$driver eq "NULL" || [eco_fanout $copy] >= $::fanout_max} {
      continue
    }
    lassign [eco_pin_point $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

# A net whose copies have no room left for the kit's fanout limit of 8 gets
# a buffer of its own for the new pins.
set fanout_max 8
set moved_pins 0
set fanout_buffers 0
set buffer_master [$db findMaster sg13g2_buf_2]
set groups [dict create]
foreach iterm $existing_pins {
  dict lappend groups [[$iterm getNet] getName] $iterm
  $iterm disconnect
}
dict for {name iterms} $groups {
  set net [$block findNet $name]
  set left {}
  foreach iterm $iterms {
    lassign [eco_inst_center [$iterm getInst]] x y
    set copy [eco_nearest_copy $net $x $y]
    if {$copy eq {}} {
      lappend left $iterm
      continue
    }
    $iterm connect $copy
    if {$copy ne $net} {
      incr moved_pins
    }
  }
  for {set first 0} {$first < [llength $left]} {incr first [expr {$fanout_max - 1}]} {
    set chunk [lrange $left $first [expr {$first + $fanout_max - 2}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $chunk {
      lassign [eco_inst_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $chunk]}]
    set y [expr {$sum_y / [llength $chunk]}]
    set copy [eco_nearest_copy $net $x $y]
    if {$copy eq {}} {
      error "eco: no copy of $name has room for a buffer"
    }
    set buffer [odb::dbInst_create $block $buffer_master saturation_fanout_buffer_$fanout_buffers]
    set buffered [odb::dbNet_create $block saturation_fanout_buffer_${fanout_buffers}_out]
    [$buffer findITerm A] connect $copy
    [$buffer findITerm X] connect $buffered
    foreach iterm $chunk {
      $iterm connect $buffered
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set new_insts saturation_fanout_buffer_$fanout_buffers $buffer
    incr fanout_buffers
  }
}
puts "eco: $moved_pins pins moved to a nearer buffered copy of their net, $fanout_buffers buffers for nets without room"

# Hang each new register on a free leaf of the core_clk network
# A leaf qualifies when no clock gate lies between it and the pin, it sits
# 7 stages from the pin, so its registers are at 8 like every other, and it
# drives fewer than 8 registers, the fanout limit of the kit.
proc eco_clock_path {inst} {
  set path {}
  set iterm [$inst findITerm A]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [eco_driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    lappend path $driver_inst
    set iterm [$driver_inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver_inst findITerm CLK]
    }
  }
  return $path
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clock_leaf_* [$inst getName]]} {
    continue
  }
  set path [eco_clock_path $inst]
  set gated 0
  foreach cell $path {
    if {[string match sg13g2_slgcp* [[$cell getMaster] getName]]} {
      set gated 1
    }
  }
  set net [[$inst findITerm X] getNet]
  set root [lindex $path end]
  if {$gated || [llength $path] != 7 || $net eq "NULL"
      || [[[$root findITerm A] getNet] getName] ne "core_clk"} {
    continue
  }
  lappend leaves [list $inst $net]
}
puts "eco: [llength $leaves] free core_clk leaves at 7 stages"

set clock_sinks [dict create]
foreach clock $clocks {
  lassign $clock inst_name pin_name port
  if {$port ne "core_clk"} {
    error "eco: $inst_name is clocked by $port"
  }
  set inst [dict get $new_insts $inst_name]
  lassign [eco_inst_center $inst] x y
  set best {}
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf leaf_inst net
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr sinks
      }
    }
    if {$sinks >= 8} {
      continue
    }
    lassign [eco_inst_center $leaf_inst] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco: no free leaf with room for $inst_name"
  }
  [$inst findITerm $pin_name] connect [lindex $best 1]
  puts [format "eco: %s on %s, %.1f um away" $inst_name [[lindex $best 0] getName] [expr {$best_distance / double($::dbu)}]]
}

# Append the new registers to the nearest core_clk scan chain
# The flags come first and the output events last, so that the chain still
# ends in the south band beside its scan_out pin.
set chains {}
set chain_file [open $base/scan_chains.txt]
set chain_lines [split [string trimright [read $chain_file] "\n"] "\n"]
close $chain_file
foreach line $chain_lines {
  if {[lindex $line 0] eq "chain"} {
    lappend chains [list [lindex $line 1] [lindex $line 2] {}]
  } elseif {[string index $line 0] ne "#"} {
    lset chains end 2 [concat [lindex $chains end 2] [list $line]]
  }
}
set order [lsort -dictionary [lsearch -all -inline -not -glob $registers u_output.*]]
set order [concat $order [lsort -dictionary [lsearch -all -inline -glob $registers u_output.*]]]
set sum_x 0
set sum_y 0
foreach name [lsearch -all -inline -glob $registers u_output.*] {
  lassign [eco_inst_center [dict get $new_insts $name]] x y
  incr sum_x $x
  incr sum_y $y
}
set event_count [llength [lsearch -all -inline -glob $registers u_output.*]]
set event_x [expr {$sum_x / $event_count}]
set event_y [expr {$sum_y / $event_count}]
set chosen -1
set best_distance -1
foreach chain $chains {
  lassign $chain index clock names
  if {$clock ne "core_clk"} {
    continue
  }
  lassign [eco_inst_center [eco_find_inst [lindex $names end]]] x y
  set distance [expr {abs($x - $event_x) + abs($y - $event_y)}]
  if {$best_distance < 0 || $distance < $best_distance} {
    set chosen $index
    set best_distance $distance
  }
}
lassign [lindex $chains $chosen] index clock names
set last [eco_find_inst [lindex $names end]]
set last_net [[$last findITerm Q] getNet]
set scan_port [$block findBTerm "scan_out\[$chosen\]"]
set scan_pins {}
foreach iterm [$last_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    continue
  }
  set out [$inst findITerm X]
  if {$out ne "NULL" && [$out getNet] eq [$scan_port getNet]} {
    lappend scan_pins $iterm
  }
}
if {[llength $scan_pins] != 1} {
  error "eco: chain $chosen's last register does not drive scan_out\[$chosen\] through one buffer"
}
set scan_enable [eco_find_net scan_en]
set previous $last_net
foreach name $order {
  set inst [dict get $new_insts $name]
  lassign [eco_inst_center $inst] x y
  [$inst findITerm SCD] connect $previous
  set copy [eco_nearest_copy $scan_enable $x $y]
  if {$copy eq {}} {
    error "eco: no copy of scan_en has room for $name"
  }
  [$inst findITerm SCE] connect $copy
  set previous [[$inst findITerm Q] getNet]
}
set scan_pin [lindex $scan_pins 0]
$scan_pin disconnect
$scan_pin connect $previous
puts "eco: [llength $order] registers appended to chain $chosen after [lindex $names end]"

# Repeat the nets that cross the middle row in its nearest gap
# The middle row blocks Metal2 to Metal4, so a vertical wire crosses it only
# between its SRAMs, and a repeater there keeps both halves short.
set gaps {}
for {set i 1} {$i < [llength $middle]} {incr i} {
  lappend gaps [list [expr {([lindex $middle $i-1 1] + [lindex $middle $i 0]) / 2}] \
    [expr {([lindex $middle $i 2] + [lindex $middle $i 3]) / 2}]]
}

proc eco_north {iterm} {
  lassign [eco_pin_point $iterm] x y
  return [expr {$y >= $::band_edge}]
}

set repeater_master [$db findMaster sg13g2_buf_4]
set repeaters {}
set touched [dict create]
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {net_name net} $touched {
  set driver [eco_driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_side [eco_north $driver]
  set far {}
  set new_net [expr {[lsearch -exact [dict values $new_nets] $net] >= 0}]
  foreach iterm [$net getITerms] {
    set register_pin [expr {[[[$iterm getInst] getMaster] isSequential]
                            && [lsearch -exact $registers [string map {\\ {}} [[$iterm getInst] getName]]] >= 0}]
    if {$iterm ne $driver && [eco_north $iterm] != $driver_side && ($new_net || $register_pin)} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  lassign [eco_pin_point $driver] x y
  set gap [lindex $gaps 0]
  foreach candidate $gaps {
    if {abs([lindex $candidate 0] - $x) < abs([lindex $gap 0] - $x)} {
      set gap $candidate
    }
  }
  set repeater [odb::dbInst_create $block $repeater_master saturation_repeater_[llength $repeaters]]
  set repeated [odb::dbNet_create $block saturation_repeater_[llength $repeaters]_out]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $repeated
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $repeated
  $repeater setLocation {*}$gap
  $repeater setPlacementStatus PLACED
  lappend repeaters $repeater
  puts "eco: [llength $far] pins of $net_name repeated in the gap at [expr {[lindex $gap 0] / $dbu}] um"
}
puts "eco: [llength $repeaters] repeaters in the middle-row gaps"

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
puts "eco: [llength $locked] start cells held in place while legalizing"

# Reroute every net whose pins changed, and every wide clock net
# The incremental detailed router can leave a trunk net with double-width
# wires open near a pin, so those nets are routed afresh.
proc eco_reroute_changed {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::before $name] || [dict get $::before $name] ne [eco_net_pins $net]
        || [$net getNonDefaultRule] ne "NULL"} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr count
    }
  }
  return $count
}
puts "eco: [eco_reroute_changed] nets to reroute"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/eco_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter $droute_end_iter
write_db $build/eco_routed.odb

# Repair antennas on the routed wires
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
set diode_master [$db findMaster sg13g2_antennanp]
set diode_count 0
set antenna_round 0
while {[llength [set antenna_list [eco_antenna_nets $build/eco_antenna.rpt]]] > 0 && $antenna_round < 3} {
  global_route -start_incremental
  set diodes {}
  foreach name $antenna_list {
    set net [eco_find_net [string map {\\ {}} $name]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [$inst getMaster] eq $diode_master} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master saturation_diode_$diode_count]
      [$diode findITerm A] connect $net
      $diode setLocation {*}[eco_pin_point $iterm]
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
  detailed_route -output_drc $build/eco_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter $droute_end_iter
  incr antenna_round
  puts "eco: antenna round $antenna_round, [llength $antenna_list] nets, [llength $diodes] diodes"
}
puts "eco: [llength $antenna_list] nets over the antenna ratio after $antenna_round rounds"

# Fill again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count what the ECO changed
set added 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    continue
  }
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [$inst getLocation]} {
    incr moved
  }
}
set lost 0
dict for {name location} $start_cells {
  if {![dict exists $present $name]} {
    incr lost
  }
}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $before [$net getName]]
      || [dict get $before [$net getName]] ne [eco_net_pins $net])} {
    incr changed_nets
  }
}
set report [open $build/eco_report.txt w]
puts $report "cells added $added"
puts $report "cells removed $lost"
puts $report "start cells moved $moved"
puts $report "nets with new or changed pins $changed_nets"
puts $report "repeaters [llength $repeaters]"
puts $report "diodes $diode_count"
puts $report "chain $chosen appended [llength $order]"
foreach name [lsort $removed] {
  puts $report "removed $name"
}
close $report
puts "eco: $added cells added, $lost removed, $moved start cells moved, $changed_nets nets with new or changed pins"
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

# List the added cells for the layout picture
set cell_list [open $build/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $cell_list [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $cell_list

# Write the scan chains with the appended registers
set chain_out [open $build/scan_chains.txt w]
puts $chain_out "# Scan chains written by flow/eco_saturation.tcl"
puts $chain_out "# chain INDEX CLOCK LENGTH, then flip-flops from scan_in to scan_out"
foreach chain $chains {
  lassign $chain index clock names
  if {$index == $chosen} {
    set names [concat $names $order]
  }
  puts $chain_out "chain $index $clock [llength $names]"
  puts $chain_out [join $names "\n"]
}
close $chain_out

# Write the database, DEF, netlist and abstract before extraction
write_db $build/7_final.odb.tmp
file rename -force $build/7_final.odb.tmp $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells $fill_cells $build/7_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/7_final_pg.v
write_abstract_lef -bloat_occupied_layers $build/stowe_scr.lef

# Extract parasitics for hand-off
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build/stowe_scr.spef
