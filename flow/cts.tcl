# Stowe-SCR scan chains, clock tree and timing repair

source flow/settings.tcl
source flow/spare_fix.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the placed database at both corners
read_db $build/4_place.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stitch the scan chains, then buffer every port and the scan enable
source flow/scan.tcl
buffer_ports
source flow/sram_pins.tcl
repair_design
fix_spares
detailed_placement

# Create a placed clock buffer that drives a new net
proc add_clock_buffer {input_net master_name name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Move pins to another net
proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Take the SRAM clock pins off the core clock
# The SRAMs' hold times at the slow corner exceed a flip-flop's clock to
# output, so their pins get leaf buffers of their own after the register
# network, fed early enough to arrive ahead of the registers.
set core_net [$block findNet core_clk]
set sram_pins {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}

# Place each ring_clk gate among its registers
# Where placement left it, one gate drove its register over 274 um of wire,
# at 251 ps of clock slew at the typical corner (run first-pass-64). A gate
# farther than the reach from the centre of its registers moves there; its
# enable, a data net, takes the longer wire.
set moved_gates 0
set ring_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell || [[$inst findITerm CLK] getNet] ne [$block findNet ring_clk]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ring_nets [$net getName]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  if {abs($x - $gate_x) + abs($y - $gate_y) > $clock_gate_reach * $dbu} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    incr moved_gates
  }
}
puts "cts: $moved_gates ring_clk gates moved among their registers"

# Build the core_clk network and the ring_clk tree
# The tree builder is given ring_clk and its gated nets alone, since core_clk
# gets a network of its own (flow/clock_network.tcl).
create_ndr -name $network_trunk_rule -spacing {*2} -width {*2}
source flow/clock_network.tcl
fix_spares
detailed_placement
clock_tree_synthesis -clk_nets [list ring_clk {*}$ring_nets] -buf_list $clock_buffers -root_buf $clock_tree_root_cell \
  -sink_clustering_buffer $clock_sink_cell \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Route the clock port nets at the LEF's spacing
# With the tree's doubled spacing they met the neighbouring pins at the north
# edge, and the detailed router kept two markers there for 60 iterations
# (run first-pass-64).
foreach name {core_clk ring_clk} {
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Split tree buffers that drive more sinks than the fanout limit
# The tree builder leaves a single level below a gate with few sinks, which
# can exceed the library's fanout of 8.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[llength $sinks] <= $clock_cluster_size} {
    continue
  }
  set sinks [lsort -real -index 0 $sinks]
  set groups [expr {([llength $sinks] + $clock_cluster_size - 1) / $clock_cluster_size}]
  if {$groups > $clock_cluster_size} {
    error "cts: [$inst getName] drives [llength $sinks] sinks"
  }
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $clock_cluster_size}] [expr {($group + 1) * $clock_cluster_size - 1}]]
    set x 0.0
    set y 0.0
    foreach member $members {
      lassign [[lindex $member 1] getAvgXY] found member_x member_y
      set x [expr {$x + double($member_x) / $dbu / [llength $members]}]
      set y [expr {$y + double($member_y) / $dbu / [llength $members]}]
    }
    set split_net [add_clock_buffer $net [[$inst getMaster] getName] [$inst getName]_split_$group $x $y]
    move_pins [lmap member $members {lindex $member 1}] $split_net
  }
  puts [format "cts: %s split into %d buffers for %d sinks" [$inst getName] $groups [llength $sinks]]
}

# Buffer registers that hang far from a tree buffer
# The tree builder leaves a few registers on an upper tree buffer, up to
# 1,038 um away (first ECO of run closure-64). The routed ECO buffered them
# after hold repair, and in run release-64a one such buffer, fed over 506 fF
# across the middle row, delayed its registers by 0.624 ns and left hold at
# -0.469 ns at the fast corner. Buffered here, the balance below, the
# repairs and global routing all see them. Sinks farther than the reach are
# grouped along x, and each group gets a buffer at its centre.
set reach_groups 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  lassign [[$inst findITerm X] getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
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
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr {$sum_x + double([lindex $sink 0]) / $dbu / [llength $group]}]
      set sum_y [expr {$sum_y + double([lindex $sink 1]) / $dbu / [llength $group]}]
    }
    set reach_net [add_clock_buffer $net $clock_sink_cell tree_reach_buffer_$reach_groups $sum_x $sum_y]
    move_pins [lmap sink $group {lindex $sink 2}] $reach_net
    incr reach_groups
  }
}
puts "cts: $reach_groups groups of far registers buffered below their tree buffers"

# Hang each SRAM on the nearest trunk node
# Each SRAM gets a leaf buffer beside its clock pins, fed from the trunk two
# stages above the taps, so that it leads the registers that drive it.
set regions {}
foreach iterm $sram_pins {
  dict lappend regions [[$iterm getInst] getName] $iterm
}
set leaf_index 0
dict for {name pins} $regions {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x 0.0
  foreach iterm $pins {
    set x [expr {$x + double([[$iterm getBBox] xMin]) / $dbu / [llength $pins]}]
  }
  if {[$inst getOrient] eq "MX"} {
    set y [expr {double([$box yMax]) / $dbu + $macro_halo + $row_height}]
  } else {
    set y [expr {double([$box yMin]) / $dbu - $macro_halo - 2 * $row_height}]
  }
  set nearest ""
  set distance 1e9
  foreach feed $sram_feeds {
    lassign $feed feed_x feed_y feed_net
    if {abs($feed_x - $x) + abs($feed_y - $y) < $distance} {
      set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
      set nearest $feed_net
    }
  }
  set leaf_net [add_clock_buffer $nearest $sram_leaf_cell clock_leaf_sram_$leaf_index $x $y]
  move_pins $pins $leaf_net
  incr leaf_index
}
set_propagated_clock [all_clocks]
fix_spares
detailed_placement

# Find the registers that drive each SRAM's inputs
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set sram_drivers [dict create]
foreach iterm $sram_pins {
  set name [[$iterm getInst] getName]
  if {[dict exists $sram_drivers $name]} {
    continue
  }
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      if {[get_cells -of_objects $start] ne [get_cells $name] && [dict exists $register_clock_pins [get_full_name $start]]} {
        lappend clock_pins $start
      }
    }
  }
  dict set sram_drivers $name [lsort -unique $clock_pins]
}

# Clock arrival at the slow corner
proc sram_arrival {pin} {
  set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $clocks core_clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $clocks core_clk slow]]
}

# Measure each SRAM's lead over the earliest register that drives it
proc sram_leads {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set leads [dict create]
  foreach iterm $::sram_pins {
    set name [[$iterm getInst] getName]
    set arrival [sram_arrival [get_pins $name/[[$iterm getMTerm] getName]]]
    if {![dict exists $leads $name] || $arrival > [dict get $leads $name sram]} {
      dict set leads $name sram $arrival
    }
  }
  dict for {name drivers} $::sram_drivers {
    set earliest 1e9
    foreach pin $drivers {
      set arrival [sram_arrival $pin]
      if {$arrival ne ""} {
        set earliest [expr {min($earliest, $arrival)}]
      }
    }
    if {$earliest == 1e9} {
      error "cts: no core_clk register drives $name"
    }
    dict set leads $name earliest $earliest
    dict set leads $name lead [expr {$earliest - [dict get $leads $name sram]}]
  }
  return $leads
}

# Insert delay cells ahead of one SRAM's leaf buffer
proc add_sram_delay {leaf count} {
  for {set index 0} {$index < $count} {incr index} {
    set input [$leaf findITerm A]
    set net [$input getNet]
    lassign [$input getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $input disconnect
    set delay_net [add_clock_buffer $net $::sram_delay_cell clock_delay_sram_$::delay_count \
      [expr {double($x) / $dbu - 4.0 * ($index + 1)}] [expr {double($y) / $dbu}]]
    $input connect $delay_net
    incr ::delay_count
  }
}

# Reread the constraints so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $flow_sdc

# Delay each SRAM's leaf until the SRAM leads the earliest register that
# drives it by the planned margin
# The SRAM's hold time at the slow corner exceeds a register's clock to
# output, so its clock must come ahead of every register that drives it,
# not only ahead of their mean.
set delay_count 0
set leaves [dict create]
foreach iterm $sram_pins {
  dict set leaves [[$iterm getInst] getName] [[[$iterm getNet] getFirstOutput] getInst]
}
foreach round {1 2 3 4 5 6} {
  set leads [sram_leads]
  set added 0
  dict for {name entry} $leads {
    set surplus [expr {[dict get $entry lead] - $sram_clock_lead}]
    puts [format "cts: round %d %s clock at %.3f ns, earliest driving register at %.3f ns, lead %.3f ns" \
      $round $name [dict get $entry sram] [dict get $entry earliest] [dict get $entry lead]]
    set count [expr {int(floor($surplus / $sram_delay_step))}]
    if {$count > 0} {
      add_sram_delay [dict get $leaves $name] $count
      incr added $count
    }
  }
  if {$added == 0} {
    break
  }
}
set short {}
dict for {name entry} [sram_leads] {
  set lead [dict get $entry lead]
  puts [format "cts: %s leads its earliest driving register by %.3f ns" $name $lead]
  if {$lead < $sram_clock_lead - $sram_delay_step} {
    lappend short $name
  }
}
puts "cts: $delay_count delay cells ahead of the SRAM leaves"
if {[llength $short] > 0} {
  puts "cts: [llength $short] SRAMs lead their registers by less than the margin, left to hold repair: $short"
}
fix_spares
detailed_placement
write_db $build/5_1_tree.odb
if {[info exists ::env(STOP_AFTER_TREE)]} {
  exit
}

# Report the skew at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner
}

# Repair setup, then hold at the fast corner
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
set_dont_use $hold_dont_use
repair_timing -hold -hold_margin $hold_margin
repair_design
fix_spares
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Connect the supplies of the new cells
global_connect

fix_spares
write_db $build/5_cts.odb.tmp
file rename -force $build/5_cts.odb.tmp $build/5_cts.odb
