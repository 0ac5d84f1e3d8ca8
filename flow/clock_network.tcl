# Stowe-SCR core_clk network

# Cell on the clock, with its input on one net and its output on a new one
proc network_cell {master_name name input_net x y} {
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

proc network_move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Centre of a list of {x y item} in microns
proc network_centre {points} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Split points into parts of at most size points and span microns
# Each cut is made across the longer side, with the points shared out in
# proportion to the parts on either side, so that the parts come out even.
proc network_split {points size span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $points]
  if {$count < 2} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts < 2} {
    if {max($width, $height) <= $span * $dbu} {
      return [list $points]
    }
    set parts 2
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set cut [expr {max(1, round(double($count) * ($parts / 2) / $parts))}]
  return [concat [network_split [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [network_split [lrange $sorted $cut end] $size $span]]
}

# Split a branch into leaf groups, and the branch itself until it has no
# more leaves than the fanout limit
proc network_branches {points} {
  set leaves [network_split $points $::network_leaf_size $::network_leaf_span]
  if {[llength $leaves] <= $::network_fanout || [llength $points] < 2} {
    return [list $leaves]
  }
  set result {}
  foreach half [network_split $points [expr {([llength $points] + 1) / 2}] 1e9] {
    lappend result {*}[network_branches $half]
  }
  return $result
}

# Split a group's points into branches of leaves
proc network_clusters {points span} {
  set clusters {}
  foreach cluster [network_split $points $::network_clone_size $span] {
    lappend clusters {*}[network_branches $cluster]
  }
  return $clusters
}

# List the planned leaves of the gate groups as {group branch leaf x y size}
# with the place in database units
proc network_leaves {plans groups} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves {}
  foreach plan $plans group $groups group_index [network_range [llength $groups]] {
    if {[lindex $group 1] eq ""} {
      continue
    }
    foreach branch [lindex $plan 1] branch_index [network_range [llength [lindex $plan 1]]] {
      foreach leaf $branch leaf_index [network_range [llength $branch]] {
        lassign [network_centre $leaf] x y
        lappend leaves [list $group_index $branch_index $leaf_index \
          [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [llength $leaf]]
      }
    }
  }
  return $leaves
}

proc network_range {count} {
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    lappend result $i
  }
  return $result
}

# Index of the nearest planned leaf within a reach (microns) of a pin that
# has fewer registers than the leaf size, of one group or of any (-1), or -1
proc network_nearest {leaves iterm group reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set nearest -1
  foreach leaf $leaves index [network_range [llength $leaves]] {
    lassign $leaf group_index branch_index leaf_index leaf_x leaf_y size
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {($group < 0 || $group == $group_index) && $size < $::network_leaf_size
        && $distance <= $reach * $dbu && ($nearest < 0 || $distance < $nearest_distance)} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  return $nearest
}

# List a dictionary of lists as key and item pairs
proc network_pairs {lists} {
  set pairs {}
  dict for {key items} $lists {
    foreach item $items {
      lappend pairs $key $item
    }
  }
  return $pairs
}

# Tell whether every name is a spare cell's
proc network_spares_only {names} {
  foreach name $names {
    if {![string match spare_* $name]} {
      return 0
    }
  }
  return [expr {[llength $names] > 0}]
}

# Gather the sinks by gate
# Each group holds the registers behind one gate, with the engine's gates
# behind u_gate_engine. Registers behind no gate of their own form a group of
# their trunk, served by a buffer where the others have a gate.
set engine_gate [$block findInst $network_engine_gate]
if {$engine_gate eq "NULL"} {
  error "clock_network: no $network_engine_gate"
}
set groups {}
set free {rest {} engine {}}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    dict lappend free rest $iterm
    continue
  }
  if {$inst ne $engine_gate} {
    lappend groups [list rest $inst [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] \
      [$inst findITerm GCLK]]]
    continue
  }
  foreach inner [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$inner isOutputSignal]} {
      continue
    }
    set inner_inst [$inner getInst]
    if {[[$inner_inst getMaster] getName] eq $clock_gate_cell} {
      lappend groups [list engine $inner_inst [lsearch -all -inline -not \
        [[[$inner_inst findITerm GCLK] getNet] getITerms] [$inner_inst findITerm GCLK]]]
    } else {
      dict lappend free engine $inner
    }
  }
}
dict for {trunk sinks} $free {
  if {[llength $sinks] > 0} {
    lappend groups [list $trunk "" $sinks]
  }
}
foreach group $groups {
  lassign $group trunk gate sinks
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $clock_gate_cell || [$master isBlock]} {
      error "clock_network: [[$iterm getInst] getName] is nested below a second gate"
    }
  }
}

# Keep the spare flip-flops out of the registers' branches
# In run spares-64d the spare flip-flops were split into branches together
# with the registers: the branches that they reached took 1.4 mW of the
# 60.56 mW full load, and gate clones rose from 191 to 225. The gates'
# branches are now planned from their registers alone, and a gated spare
# flip-flop joins a planned leaf that has room (below), so that it adds no
# clone, drive or leaf. The free spare flip-flops form a group of their own
# under buffers in a gate's place, so that their branches are built of the
# spare cells alone and the free registers' branches stay as the registers
# make them.
set gated_spares {}
set free_spares {}
set register_groups {}
foreach group $groups {
  lassign $group trunk gate sinks
  set registers {}
  foreach iterm $sinks {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      lappend registers $iterm
    } elseif {$gate eq ""} {
      dict lappend free_spares $trunk $iterm
    } else {
      dict lappend gated_spares $gate $iterm
    }
  }
  if {[llength $registers] == 0} {
    error "clock_network: [expr {$gate eq "" ? "the free group of $trunk" : [$gate getName]}] drives spare flip-flops alone"
  }
  lappend register_groups [list $trunk $gate $registers clock_free_$trunk]
}
dict for {trunk sinks} $free_spares {
  lappend register_groups [list $trunk "" $sinks clock_free_spare_$trunk]
}
set groups $register_groups
puts "clock_network: [llength $groups] groups, [dict size $free] free groups of [llength [dict get $free rest]] and [llength [dict get $free engine]] registers"

# Plan each group's branches from its registers
set plans {}
foreach group $groups {
  lassign $group trunk gate sinks
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set span [expr {$gate eq "" ? $network_free_span : $network_clone_span}]
  lappend plans [list $points [network_clusters $points $span] $span]
}

# Find each gated spare flip-flop a planned leaf
# A gated spare joins a planned leaf that has fewer registers than the leaf
# size, which is the kit's fanout limit: the nearest such leaf of its own
# gate within the leaf span, else the nearest of any gate within the leaf
# span, else the nearest of any gate. Every leaf is at the network's stage
# count, and the spare list names the gate that each spare ends on. A leaf of
# a pass-through stage's gate, for one, holds 8 of its 128 registers, and
# where the spares were split with their own gates' registers when no leaf
# within the leaf span had room, 14 of them raised the gate clones by 10 (a
# trial build of the tree stage). A spare left with no such leaf at all is
# split with its own gate's registers, and the search is made again, since
# that gate's leaves change.
set group_of {}
foreach group $groups group_index [network_range [llength $groups]] {
  if {[lindex $group 1] ne ""} {
    dict set group_of [lindex $group 1] $group_index
  }
}
set split_spares 0
set joining [network_pairs $gated_spares]
while 1 {
  set leaves [network_leaves $plans $groups]
  set joins {}
  set foreign_spares 0
  set unplaced {}
  foreach {gate iterm} $joining {
    set index [network_nearest $leaves $iterm [dict get $group_of $gate] $network_leaf_span]
    if {$index < 0} {
      set index [network_nearest $leaves $iterm -1 $network_leaf_span]
    }
    if {$index < 0} {
      set index [network_nearest $leaves $iterm -1 1e9]
    }
    if {$index >= 0 && [lindex $leaves $index 0] != [dict get $group_of $gate]} {
      incr foreign_spares
    }
    if {$index < 0} {
      lappend unplaced $gate $iterm
      continue
    }
    lset leaves $index 5 [expr {[lindex $leaves $index 5] + 1}]
    lappend joins [list $iterm [join [lrange [lindex $leaves $index] 0 2] ,]]
  }
  if {[llength $unplaced] == 0} {
    break
  }
  foreach {gate iterm} $unplaced {
    set group_index [dict get $group_of $gate]
    lassign [lindex $plans $group_index] points clusters span
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
    lset plans $group_index [list $points [network_clusters $points $span] $span]
    lset groups $group_index 2 [concat [lindex $groups $group_index 2] [list $iterm]]
    incr split_spares
    set position [lsearch -exact $joining $iterm]
    set joining [lreplace $joining [expr {$position - 1}] $position]
  }
}

# Take every sink off the old nets
set sink_count 0
foreach group $groups {
  lassign $group trunk gate sinks
  foreach iterm $sinks {
    $iterm disconnect
    incr sink_count
  }
}
dict for {gate iterms} $gated_spares {
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}

# Build each group's branches: a gate or buffer, leaf buffers and registers
# The gate's first branch keeps the gate and its name; further branches get
# clones with the same enable and test enable.
set heads {rest {} engine {}}
set leaf_count 0
set drive_count 0
set clone_count 0
set free_count 0
set leaf_nets {}
foreach group $groups plan $plans group_index [network_range [llength $groups]] {
  lassign $group trunk gate sinks prefix
  lassign $plan points clusters
  set index 0
  foreach leaves $clusters {
    set leaf_points {}
    foreach leaf $leaves {
      lassign [network_centre $leaf] x y
      lappend leaf_points [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $leaf]
    }
    lassign [network_centre $leaf_points] head_x head_y
    if {$gate eq ""} {
      set head [odb::dbInst_create $block [[ord::get_db] findMaster $network_free_cell] ${prefix}_$index]
      set head_net [odb::dbNet_create $block ${prefix}_${index}_clk]
      $head_net setSigType CLOCK
      [$head findITerm X] connect $head_net
      set input [$head findITerm A]
      incr free_count
    } elseif {$index == 0} {
      set head $gate
      set head_net [[$gate findITerm GCLK] getNet]
      [$gate findITerm CLK] disconnect
      set input [$gate findITerm CLK]
    } else {
      set head [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
      foreach pin {GATE SCE} {
        [$head findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set head_net [odb::dbNet_create $block [$gate getName]_clone_${index}_clk]
      $head_net setSigType CLOCK
      [$head findITerm GCLK] connect $head_net
      set input [$head findITerm CLK]
      incr clone_count
    }
    $head setLocation [expr {round($head_x * $dbu)}] [expr {round($head_y * $dbu)}]
    $head setPlacementStatus PLACED

    # Drive branches that reach only spare flip-flops with smaller cells
    # A free spare flip-flop stands alone on its leaf, 150 um from the next,
    # and with the network's cells those branches took 0.75 mW at idle, which
    # put idle power over 15% of full load (run spares-64d).
    set cluster_cells {}
    foreach leaf $leaves {
      foreach point $leaf {
        lappend cluster_cells [[[lindex $point 2] getInst] getName]
      }
    }
    set drive_cell [expr {[network_spares_only $cluster_cells] ? $network_spare_drive_cell : $network_drive_cell}]
    set drive_net [network_cell $drive_cell clock_drive_$drive_count $head_net $head_x [expr {$head_y + $row_height}]]
    incr drive_count
    foreach leaf_point $leaf_points leaf_index [network_range [llength $leaf_points]] {
      lassign $leaf_point x y leaf
      set leaf_cells [lmap point $leaf {[[lindex $point 2] getInst] getName}]
      set leaf_cell [expr {[network_spares_only $leaf_cells] ? $network_spare_leaf_cell : $network_leaf_cell}]
      set leaf_net [network_cell $leaf_cell clock_leaf_$leaf_count $drive_net \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      network_move [lmap point $leaf {lindex $point 2}] $leaf_net
      dict set leaf_nets $group_index,$index,$leaf_index $leaf_net
      incr leaf_count
    }
    dict lappend heads $trunk [list [expr {round($head_x * $dbu)}] [expr {round($head_y * $dbu)}] $input]
    incr index
  }
}

# Join the gated spare flip-flops to the leaves found for them
set farthest_join 0.0
foreach join $joins {
  lassign $join iterm key
  set leaf_net [dict get $leaf_nets $key]
  $iterm connect $leaf_net
  if {[llength [$leaf_net getITerms]] > $network_leaf_size + 1} {
    error "clock_network: [$leaf_net getName] drives more than $network_leaf_size registers"
  }
  lassign [$iterm getAvgXY] found x y
  foreach leaf_iterm [$leaf_net getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      lassign [$leaf_iterm getAvgXY] found leaf_x leaf_y
    }
  }
  set farthest_join [expr {max($farthest_join, (abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu))}]
  incr sink_count
}
# A leaf that drives a single register, spare or not, stands beside it and
# takes the smallest buffer (flow/settings.tcl)
set single_leaves 0
set single_master [[ord::get_db] findMaster $network_single_leaf_cell]
foreach leaf_net [dict values $leaf_nets] {
  if {[llength [$leaf_net getITerms]] != 2} continue
  foreach leaf_iterm [$leaf_net getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_inst [$leaf_iterm getInst]
    }
  }
  if {[[$leaf_inst getMaster] getName] eq $network_leaf_cell} {
    $leaf_inst swapMaster $single_master
    incr single_leaves
  }
}
puts "clock_network: $single_leaves leaves of a single register on $network_single_leaf_cell"
puts "clock_network: $sink_count registers on $leaf_count leaf buffers, $clone_count gate clones, $free_count buffers in place of a gate, [llength $joins] gated spare flip-flops joined to leaves ($foreign_spares of another gate, farthest [format %.0f $farthest_join] um away), $split_spares split with their gates' registers"

# Lay out the tap points and the trunk points above them
# The taps sit at the centres of a grid of equal tiles over the core, and each
# trunk point at the centre of the taps that it drives, so that every path
# from the root to a tap has the same wire length.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set tile_width [expr {($core_x1 - $core_x0) / $network_tap_columns}]
set tile_height [expr {($core_y1 - $core_y0) / $network_tap_rows}]
set taps {}
for {set row 0} {$row < $network_tap_rows} {incr row} {
  for {set column 0} {$column < $network_tap_columns} {incr column} {
    lappend taps [list $column $row [expr {$core_x0 + ($column + 0.5) * $tile_width}] \
      [expr {$core_y0 + ($row + 0.5) * $tile_height}]]
  }
}

# Hang each head on the nearest tap with room left
# A tap point holds up to two tap buffers, each within the fanout limit.
proc network_assign {heads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set load [dict create]
  set assigned [dict create]
  set limit [expr {$::network_tap_buffers * $::network_fanout}]
  foreach head $heads {
    lassign $head x y input
    set ranked {}
    foreach tap $::taps {
      lassign $tap column row tap_x tap_y
      lappend ranked [list [expr {abs($x / $dbu - $tap_x) + abs($y / $dbu - $tap_y)}] $column,$row]
    }
    foreach entry [lsort -real -index 0 $ranked] {
      set key [lindex $entry 1]
      if {![dict exists $load $key] || [dict get $load $key] < $limit} {
        dict incr load $key
        dict lappend assigned $key $head
        break
      }
    }
  }
  return $assigned
}

# Build the trunk below a node of tiles
# A node drives the centres of its quadrants, or of its halves once it is one
# tile wide or high, over an H; a single tile is a tap point, whose buffers
# drive the heads hung on it.
proc network_node {trunk net columns rows assigned level} {
  lassign $columns column0 column1
  lassign $rows row0 row1
  set used 0
  for {set column $column0} {$column < $column1} {incr column} {
    for {set row $row0} {$row < $row1} {incr row} {
      if {[dict exists $assigned $column,$row]} {
        set used 1
      }
    }
  }
  if {!$used} {
    return
  }
  set x [expr {$::core_x0 + ($column0 + $column1) / 2.0 * $::tile_width}]
  set y [expr {$::core_y0 + ($row0 + $row1) / 2.0 * $::tile_height}]
  if {$column1 - $column0 == 1 && $row1 - $row0 == 1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set loads [lsort -integer -index 0 [dict get $assigned $column0,$row0]]
    set parts [expr {([llength $loads] + $::network_fanout - 1) / $::network_fanout}]
    set share [expr {([llength $loads] + $parts - 1) / $parts}]
    for {set part 0} {$part < $parts} {incr part} {
      set tap_net [network_cell $::network_tap_cell clock_tap_${trunk}_${column0}_${row0}_$part $net \
        [expr {$x + 6.0 * $part}] $y]
      foreach head [lrange $loads [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] {
        lassign $head head_x head_y input
        $input connect $tap_net
        set ::farthest [expr {max($::farthest, abs($head_x / $dbu - $x) + abs($head_y / $dbu - $y))}]
      }
      incr ::tap_buffers
    }
    return
  }
  set node_net [network_cell [lindex $::network_trunk_cells $level] clock_trunk_${trunk}_${level}_${column0}_$row0 $net $x $y]
  lappend ::trunk_nets $node_net
  if {$trunk eq "rest" && $level == $::network_sram_level} {
    lappend ::sram_feeds [list $x $y $node_net]
  }
  set column_cuts [expr {$column1 - $column0 > 1 ? [list $column0 [expr {($column0 + $column1) / 2}] $column1] : [list $column0 $column1]}]
  set row_cuts [expr {$row1 - $row0 > 1 ? [list $row0 [expr {($row0 + $row1) / 2}] $row1] : [list $row0 $row1]}]
  for {set i 0} {$i < [llength $column_cuts] - 1} {incr i} {
    for {set j 0} {$j < [llength $row_cuts] - 1} {incr j} {
      network_node $trunk $node_net [lrange $column_cuts $i [expr {$i + 1}]] [lrange $row_cuts $j [expr {$j + 1}]] \
        $assigned [expr {$level + 1}]
    }
  }
}

proc network_trunk {trunk root_net} {
  set ::tap_buffers 0
  set ::farthest 0.0
  network_node $trunk $root_net [list 0 $::network_tap_columns] [list 0 $::network_tap_rows] \
    [network_assign [dict get $::heads $trunk]] 0
  puts [format "clock_network: %s trunk with %d tap buffers for %d heads, farthest head %.0f um from its tap" \
    $trunk $::tap_buffers [llength [dict get $::heads $trunk]] $::farthest]
}

# Put u_gate_engine and a buffer in its place at the root
# The gate's enable leaves u_gate_engine earlier than before by most of the
# insertion delay, so its setup is reported after the tree.
set trunk_nets {}
set sram_feeds {}
set root_x [expr {($core_x0 + $core_x1) / 2}]
set root_y [expr {($core_y0 + $core_y1) / 2}]
$engine_gate setLocation [expr {round(($root_x - 10.0) * $dbu)}] [expr {round($root_y * $dbu)}]
$engine_gate setPlacementStatus PLACED
network_trunk engine [[$engine_gate findITerm GCLK] getNet]
set rest_root [network_cell $network_free_cell clock_root_rest $core_net [expr {$root_x + 10.0}] $root_y]
network_trunk rest $rest_root

# Route the trunk on its own rule
# Wider and spaced wires lower the trunk's resistance and coupling.
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule $network_trunk_rule]
}
puts "clock_network: [llength $trunk_nets] trunk nets on rule $network_trunk_rule"
