# Stowe-SCR metal-only change in spare cells

source flow/settings.tcl
set base $::env(ECO_BASE)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the start database
read_db $base/7_final.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the database"
  }
  return $inst
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# Record each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Read the spare list of the start database
# A group of kind ring keeps its cells for ring-domain changes, and a cell
# that an earlier change used is taken.
set spare_group [dict create]
set group_kind [dict create]
set taken [dict create]
set spare_lines {}
set list_file [open $base/spare_list.txt]
foreach line [split [read $list_file] "\n"] {
  lappend spare_lines $line
  switch -- [lindex $line 0] {
    group {
      dict set group_kind [lindex $line 1] [lindex $line 2]
    }
    cell {
      dict set spare_group [lindex $line 1] [lindex $line 3]
    }
    use {
      dict set taken [lindex $line 1] 1
    }
  }
}
close $list_file
set free_spares [dict create]
dict for {name group} $spare_group {
  if {[dict get $group_kind $group] eq "ring" || [dict exists $taken $name]} {
    continue
  }
  set inst [find_inst $name]
  dict lappend free_spares [[$inst getMaster] getName] $inst
}
puts "eco: [dict size $spare_group] spare cells in [dict size $group_kind] groups, [dict size $taken] taken, ring group left out"

# Read the patch
set gates {}
set gate_master [dict create]
set gate_pins [dict create]
set drives {}
set minors {}
set patch_file [open $::env(ECO_GATES)]
foreach line [split [read $patch_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    gate {
      set name [lindex $line 1]
      lappend gates $name
      dict set gate_master $name [lindex $line 2]
      set pins {}
      foreach pin [lrange $line 3 end] {
        if {![regexp {^([A-Z0-9_]+)=(\S+)$} $pin -> pin_name signal]} {
          error "eco: unread pin $pin of $name"
        }
        lappend pins $pin_name $signal
      }
      dict set gate_pins $name $pins
    }
    drive {
      lappend drives [lrange $line 1 2]
    }
    minor {
      lappend minors [lrange $line 1 3]
    }
    default {
      error "eco: unread patch line: $line"
    }
  }
}
close $patch_file
puts "eco: patch of [llength $gates] gates, [llength $drives] register inputs, [llength $minors] minor bits"

# Resolve the taps by query
# A tap is the net on a register pin, and a data signal the net that drives a
# register's D input now, before the patch takes that input over.
proc resolve_net {signal} {
  if {[regexp {^tap:(.+)/([A-Z0-9_]+)$} $signal -> inst_name pin_name]} {
    set inst [find_inst $inst_name]
    if {![[$inst getMaster] isSequential]} {
      error "eco: tap $signal is not on a register"
    }
    set net [[$inst findITerm $pin_name] getNet]
  } elseif {[regexp {^data:(.+)$} $signal -> inst_name]} {
    set net [[[find_inst $inst_name] findITerm D] getNet]
  } else {
    error "eco: $signal is not a tap"
  }
  if {$net eq "NULL"} {
    error "eco: $signal has no net"
  }
  return $net
}

set fixed_points [dict create]
dict for {gate pins} $gate_pins {
  foreach {pin_name signal} $pins {
    if {[string match tap:* $signal]} {
      lassign [string range $signal 4 end] spec
      regexp {^(.+)/([A-Z0-9_]+)$} $spec -> inst_name register_pin
      dict lappend fixed_points $gate [pin_point [[find_inst $inst_name] findITerm $register_pin]]
    } elseif {[string match data:* $signal]} {
      set net [resolve_net $signal]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict lappend fixed_points $gate [pin_point $iterm]
        }
      }
    }
  }
}
foreach drive $drives {
  lassign $drive spec gate
  regexp {^(.+)/([A-Z0-9_]+)$} $spec -> inst_name pin_name
  if {![dict exists $gate_master $gate]} {
    error "eco: drive of $spec names no gate $gate"
  }
  dict lappend fixed_points $gate [pin_point [[find_inst $inst_name] findITerm $pin_name]]
}

# Find each gate's target point
# A gate sits at the mean of the register pins that it taps or drives and of
# the gates that it connects to, found by repeated averaging.
set neighbours [dict create]
dict for {gate pins} $gate_pins {
  foreach {pin_name signal} $pins {
    if {[dict exists $gate_master $signal]} {
      dict lappend neighbours $gate $signal
      dict lappend neighbours $signal $gate
    }
  }
}
set target [dict create]
foreach gate $gates {
  dict set target $gate {0 0}
}
for {set round 0} {$round < 50} {incr round} {
  foreach gate $gates {
    set points {}
    if {[dict exists $fixed_points $gate]} {
      lappend points {*}[dict get $fixed_points $gate]
    }
    if {[dict exists $neighbours $gate]} {
      foreach other [dict get $neighbours $gate] {
        if {$round > 0 || [dict exists $fixed_points $other]} {
          lappend points [dict get $target $other]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set target $gate [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

# Count the loads of every tie-low net
# A tie-low cell must keep at least one load, or the layout comparison
# counts it as removed.
set tie_loads [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $tie_low 0] && [string match spare_* [$inst getName]]} {
    set net [[$inst findITerm [lindex $tie_low 1]] getNet]
    dict set tie_loads [$net getName] [load_count $net]
  }
}

proc leaving_ties {inst gate} {
  set leaving [dict create]
  foreach {pin_name signal} [dict get $::gate_pins $gate] {
    if {$signal eq "tie"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco: [[$inst getMaster] getName] has no pin $pin_name for $gate"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::tie_loads [$net getName]]} {
      dict incr leaving [$net getName]
    }
  }
  return $leaving
}

# Take the nearest free spare of each gate's master
# The gates of the minor bits go first, so that each group that holds one can
# still give its own inv_2 for the constant one.
set minor_gates {}
foreach minor $minors {
  lappend minor_gates [lindex $minor 1]
}
set assigned [dict create]
proc assign_gates {gate_list} {
  global gate_master free_spares target tie_loads assigned dbu
  foreach gate $gate_list {
    set master [dict get $gate_master $gate]
    if {![dict exists $free_spares $master]} {
      error "eco: no free spare of $master for $gate"
    }
    lassign [dict get $target $gate] x y
    set best {}
    set best_distance -1
    foreach inst [dict get $free_spares $master] {
      set fits 1
      dict for {tie count} [leaving_ties $inst $gate] {
        if {[dict get $tie_loads $tie] - $count < 1} {
          set fits 0
        }
      }
      if {!$fits} {
        continue
      }
      lassign [inst_point $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "eco: no free spare of $master for $gate keeps its tie-low cells loaded"
    }
    dict for {tie count} [leaving_ties $best $gate] {
      dict incr tie_loads $tie [expr {-$count}]
    }
    dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
    dict set assigned $gate $best
    puts [format "eco: %-16s %-20s %s, %.1f um from its target" $gate $master [$best getName] \
      [expr {$best_distance / double($dbu)}]]
    if {[lsearch -exact [dict values [dict get $::gate_pins $gate]] one] >= 0} {
      one_source [dict get $::spare_group [$best getName]] $best
    }
  }
}
# Reserve a constant one in each group that needs it
# The spare inv_2 keeps its input tied low, so its output is a constant 1
# that the next metal revision can reach without another gate. Each group
# that holds a minor bit keeps one, taken from its own cells where it can.
set one_cell [dict create]
proc one_source {group inst} {
  global one_cell free_spares spare_group
  if {[dict exists $one_cell $group]} {
    return [dict get $one_cell $group]
  }
  lassign [inst_point $inst] x y
  set best {}
  set best_cost {}
  foreach candidate [dict get $free_spares sg13g2_inv_2] {
    lassign [inst_point $candidate] sx sy
    set cost [list [expr {[dict get $spare_group [$candidate getName]] ne $group}] [expr {abs($sx - $x) + abs($sy - $y)}]]
    if {$best_cost eq {} || [lindex $cost 0] < [lindex $best_cost 0]
        || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "eco: no free inv_2 for the constant one of group $group"
  }
  dict set free_spares sg13g2_inv_2 [lsearch -all -inline -not -exact [dict get $free_spares sg13g2_inv_2] $best]
  dict set one_cell $group $best
  puts "eco: constant one of group $group from [$best getName]"
  return $best
}

assign_gates $minor_gates
foreach minor $minors {
  set inst [dict get $assigned [lindex $minor 1]]
  one_source [dict get $spare_group [$inst getName]] $inst
}

assign_gates [lsearch -all -inline -not -regexp $gates "^([join $minor_gates |])\$"]

# Lift dont_touch from what the patch changes
set touched_nets [dict create]
set used_cells [concat [dict values $assigned] [dict values $one_cell]]
foreach inst $used_cells {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
proc touch_net {net} {
  dict set ::touched_nets [$net getName] $net
}
dict for {gate pins} $gate_pins {
  foreach {pin_name signal} $pins {
    if {[string match tap:* $signal] || [string match data:* $signal]} {
      touch_net [resolve_net $signal]
    }
  }
}
foreach drive $drives {
  regexp {^(.+)/([A-Z0-9_]+)$} [lindex $drive 0] -> inst_name pin_name
  touch_net [[[find_inst $inst_name] findITerm $pin_name] getNet]
}
set dont_touch_nets {}
dict for {name net} $touched_nets {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend dont_touch_nets $net
  }
}
puts "eco: dont_touch lifted from [llength $used_cells] cells and [llength $dont_touch_nets] nets"

# Take the fill out and open the global routes
# The block was routed without fill, so the change is routed without it too,
# and the same fill goes back before the database is written. The detailed
# router also reroutes about 130 nets away from the change, around markers
# of its own in the signed-off wiring (runs revision-dev-3 and -4).
remove_fillers
global_route -start_incremental

# Create the patch nets
set patch_net [dict create]
foreach gate $gates {
  set inst [dict get $assigned $gate]
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [odb::dbNet_create $block $gate]
  if {$net eq "NULL"} {
    error "eco: net $gate exists already"
  }
  $output connect $net
  dict set patch_net $gate $net
}

# Connect the gate inputs
# The data nets are read before any register input moves.
set data_net [dict create]
dict for {gate pins} $gate_pins {
  foreach {pin_name signal} $pins {
    if {[string match data:* $signal]} {
      dict set data_net $signal [resolve_net $signal]
    }
  }
}
set zero_net [dict create]
foreach gate $gates {
  set inst [dict get $assigned $gate]
  foreach {pin_name signal} [dict get $gate_pins $gate] {
    set iterm [$inst findITerm $pin_name]
    if {$signal eq "tie"} {
      if {![dict exists $tie_loads [[$iterm getNet] getName]]} {
        error "eco: $gate/$pin_name is not on a tie-low net"
      }
      dict set zero_net $gate/$pin_name [[$iterm getNet] getName]
      continue
    }
    dict set zero_net $gate/$pin_name [[$iterm getNet] getName]
    if {$signal eq "one"} {
      set one [one_source [dict get $spare_group [$inst getName]] $inst]
      set one_net [[$one findITerm Y] getNet]
      if {$one_net eq "NULL"} {
        set one_net [odb::dbNet_create $block rev_one_[dict get $spare_group [$inst getName]]]
        [$one findITerm Y] connect $one_net
      }
      set net $one_net
    } elseif {[string match data:* $signal]} {
      set net [dict get $data_net $signal]
    } elseif {[string match tap:* $signal]} {
      set net [resolve_net $signal]
    } elseif {[dict exists $patch_net $signal]} {
      set net [dict get $patch_net $signal]
    } else {
      error "eco: $gate/$pin_name names an unknown signal $signal"
    }
    $iterm disconnect
    $iterm connect $net
  }
}

# Move the register inputs onto the patch
foreach drive $drives {
  lassign $drive spec gate
  regexp {^(.+)/([A-Z0-9_]+)$} $spec -> inst_name pin_name
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  $iterm disconnect
  $iterm connect [dict get $patch_net $gate]
}

# Check the loads
# Every tie-low keeps a load, and no touched net exceeds the kit's fanout
# limit of 8.
set fanout_max 8
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $tie_low 0]} {
    set net [[$inst findITerm [lindex $tie_low 1]] getNet]
    if {$net eq "NULL" || [load_count $net] < 1} {
      error "eco: tie-low [$inst getName] has no load left"
    }
  }
}
set load_table {}
foreach net [concat [dict values $touched_nets] [dict values $patch_net]] {
  set loads [load_count $net]
  lappend load_table [list [$net getName] $loads]
  if {$loads > $fanout_max} {
    error "eco: [$net getName] has $loads loads"
  }
}

# Set dont_touch again
foreach inst $used_cells {
  $inst setDoNotTouch 1
}
foreach net $dont_touch_nets {
  $net setDoNotTouch 1
}

# Reroute the nets whose pins changed, and every wide clock net
# The incremental detailed router left 30 trunk nets of the core_clk network
# open where it reworked their double-width wires (run revision-dev-7), as in
# the block's own ECO rounds, so those nets are routed afresh each time.
proc reroute_changed {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::before $name] || [dict get $::before $name] ne [net_pins $net]
        || [$net getNonDefaultRule] ne "NULL"} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend nets $name
    }
  }
  return $nets
}
set changed [reroute_changed]
puts "eco: [llength $changed] nets to reroute"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/eco_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter $droute_end_iter
write_db $build/eco_routed.odb

# Mend antennas with spare diodes
# Each round connects the nearest free spare diode to every gate pin over the
# ratio, and reroutes its net.
proc antenna_pins {report_file} {
  file delete -force $report_file
  check_antennas -report_file $report_file
  set pins {}
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach line [split [read $report] "\n"] {
      if {[regexp {^Net: (\S+)} $line -> net_name]} {
        continue
      }
      if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
        continue
      }
      if {[string match *VIOLATED* $line]} {
        lappend pins [list $net_name $pin_name]
      }
    }
    close $report
  }
  return [lsort -unique $pins]
}

set diode_uses {}
set antenna_round 0
while {[llength [set antenna_list [antenna_pins $build/eco_antenna.rpt]]] > 0 && $antenna_round < 3} {
  global_route -start_incremental
  set antenna_nets {}
  foreach entry $antenna_list {
    lassign $entry name pin_name
    set net [$block findNet $name]
    regexp {^(.+)/([^/]+)$} $pin_name -> inst_name mterm_name
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    lassign [pin_point $iterm] x y
    set best {}
    set best_distance -1
    foreach diode [dict get $free_spares sg13g2_antennanp] {
      lassign [inst_point $diode] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $diode
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "eco: no free spare diode for $pin_name"
    }
    dict set free_spares sg13g2_antennanp [lsearch -all -inline -not -exact [dict get $free_spares sg13g2_antennanp] $best]
    $best setDoNotTouch 0
    [$best findITerm A] connect $net
    $best setDoNotTouch 1
    lappend diode_uses [list $best $name]
    dict set antenna_nets $name $net
    puts [format "eco: diode %s on %s, %.1f um from %s" [$best getName] $name [expr {$best_distance / double($dbu)}] $pin_name]
  }
  dict for {name net} $antenna_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build/eco_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter $droute_end_iter
  incr antenna_round
  puts "eco: antenna round $antenna_round, [llength $antenna_list] pins on [dict size $antenna_nets] nets"
}
if {[llength $antenna_list] > 0} {
  error "eco: [llength $antenna_list] pins over the antenna ratio after $antenna_round rounds: $antenna_list"
}

# Fill again
filler_placement $fill_cells
global_connect

# Compare the cells with the start
set added 0
set moved 0
set resized 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed 0
dict for {name record} $start_cells {
  if {![dict exists $present $name]} {
    incr removed
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $before [$net getName]]
      || [dict get $before [$net getName]] ne [net_pins $net])} {
    lappend changed_nets [$net getName]
  }
}
puts "eco: $added cells added, $removed removed, $moved moved, $resized resized, [llength $changed_nets] nets with new or changed pins"
if {$added || $removed || $moved || $resized} {
  error "eco: the change touched the base layers"
}

# Write the report
set report [open $build/eco_report.txt w]
puts $report "# Metal-only change written by flow/eco_revision.tcl"
puts $report "cells added $added"
puts $report "cells removed $removed"
puts $report "cells moved $moved"
puts $report "cells resized $resized"
puts $report "nets with new or changed pins [llength $changed_nets]"
puts $report "spares used [expr {[llength $used_cells] + [llength $diode_uses]}]"
puts $report "diodes [llength $diode_uses]"
puts $report "antenna rounds $antenna_round"
foreach gate $gates {
  set inst [dict get $assigned $gate]
  lassign [inst_point $inst] x y
  puts $report [format "gate %s %s %s %.2f %.2f" $gate [[$inst getMaster] getName] [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach entry [lsort -index 0 $load_table] {
  puts $report "loads [lindex $entry 0] [lindex $entry 1]"
}
foreach name [lsort $changed_nets] {
  puts $report "net $name"
}
close $report

# Write the spare list of the change
# Each used cell is listed with every signal pin's net, and each minor bit
# with the two nets that set it.
proc pin_list {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]:[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  return [lsort $pins]
}
set list_out [open $build/spare_list.txt w]
foreach line $spare_lines {
  if {$line ne ""} {
    puts $list_out $line
  }
}
puts $list_out "# Cells used by the REVISION change, written by flow/eco_revision.tcl"
puts $list_out "# use NAME MASTER GROUP GATE PIN:NET ...: every signal pin with its net, - where open"
puts $list_out "# minor BIT NAME PIN ZERO_NET ONE_NAME ONE_PIN: NAME/PIN on ZERO_NET reads 0 in bit BIT, on ONE_NAME/ONE_PIN reads 1"
foreach gate $gates {
  set inst [dict get $assigned $gate]
  puts $list_out "use [$inst getName] [[$inst getMaster] getName] [dict get $spare_group [$inst getName]] $gate [join [pin_list $inst]]"
}
dict for {group inst} $one_cell {
  puts $list_out "use [$inst getName] [[$inst getMaster] getName] $group rev_one_$group [join [pin_list $inst]]"
}
foreach entry $diode_uses {
  lassign $entry inst net_name
  puts $list_out "use [$inst getName] [[$inst getMaster] getName] [dict get $spare_group [$inst getName]] antenna_$net_name [join [pin_list $inst]]"
}
foreach minor [lsort -integer -index 0 $minors] {
  lassign $minor bit gate pin_name
  set inst [dict get $assigned $gate]
  set one [dict get $one_cell [dict get $spare_group [$inst getName]]]
  puts $list_out "minor $bit [$inst getName] $pin_name [dict get $zero_net $gate/$pin_name] [$one getName] Y"
}
close $list_out
file copy -force $base/scan_chains.txt $build/scan_chains.txt

# List the used cells for the layout picture
set cell_list [open $build/eco_cells.txt w]
foreach inst [concat $used_cells [lmap entry $diode_uses {lindex $entry 0}]] {
  set box [$inst getBBox]
  puts $cell_list [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $cell_list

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
