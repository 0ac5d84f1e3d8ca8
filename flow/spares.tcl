# Stowe-SCR spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_pitch [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

# Collect the row segments by height
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Mark the rows that fixed cells hold
proc spare_occupy {x0 y0 x1 y1} {
  for {set y [expr {$y0 - ($y0 - $::row_base) % $::row_pitch}]} {$y < $y1} {incr y $::row_pitch} {
    dict lappend ::occupied $y [list $x0 $x1]
  }
}
set row_base [lindex [lsort -integer [dict keys $row_segments]] 0]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    set box [$inst getBBox]
    spare_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Orientation of a free row span, or nothing
proc spare_span {x y width} {
  if {![dict exists $::row_segments $y]} {
    return ""
  }
  set orient ""
  foreach segment [dict get $::row_segments $y] {
    lassign $segment x0 x1 row_orient
    if {$x >= $x0 && $x + $width <= $x1} {
      set orient $row_orient
    }
  }
  if {$orient ne "" && [dict exists $::occupied $y]} {
    foreach span [dict get $::occupied $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        return ""
      }
    }
  }
  return $orient
}

# Find the clock and reset nets of each domain
# A spare flip-flop takes its reset from the nearest register of its domain
# on the domain's reset tree, and its gated clock from the nearest register
# behind a clock gate.
proc spare_clock_domain {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::clock_gate_cell} {
      return [spare_clock_domain [[[$iterm getInst] findITerm CLK] getNet]]
    }
  }
  return [$net getName]
}
proc spare_reset_root {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        return [spare_reset_root [[$driver findITerm A] getNet]]
      }
      return [$net getName]
    }
  }
  return [$net getName]
}
set reset_roots [dict create]
set registers {core_clk {} ring_clk {}}
set gated_registers {core_clk {} ring_clk {}}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] getName] eq $clock_gate_cell || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set clock_net [$clock_pin getNet]
  set domain [spare_clock_domain $clock_net]
  if {$domain ni {core_clk ring_clk}} {
    continue
  }
  lassign [$clock_pin getAvgXY] found x y
  set reset_net [[$inst findITerm RESET_B] getNet]
  if {$reset_net ne "NULL"} {
    set root [spare_reset_root $reset_net]
    dict incr reset_roots [list $domain $root]
    dict lappend registers $domain [list $x $y $reset_net $root]
  }
  if {[$clock_net getName] ne $domain} {
    dict lappend gated_registers $domain [list $x $y $clock_net]
  }
}
set domain_root [dict create]
foreach domain {core_clk ring_clk} {
  set best 0
  dict for {key count} $reset_roots {
    if {[lindex $key 0] eq $domain && $count > $best} {
      set best $count
      dict set domain_root $domain [lindex $key 1]
    }
  }
  if {$best == 0} {
    error "spares: no reset tree found for $domain"
  }
  puts "spares: $domain reset tree from [dict get $domain_root $domain] with $best registers"
}

# Nearest net of a list of {x y net ...} entries
proc spare_nearest {entries x y} {
  set nearest ""
  set nearest_distance 1e18
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [lindex $entry 2]
    }
  }
  return $nearest
}

# Group content: two flip-flops, then logic, delay, diodes and the tie-high
set spare_logic {
  inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 nand2_0 sg13g2_nand2_2 nand2_1 sg13g2_nand2_2
  nor2_0 sg13g2_nor2_2 nor2_1 sg13g2_nor2_2 and2 sg13g2_and2_2 or2 sg13g2_or2_2
  xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_2 a21oi sg13g2_a21oi_2
  o21ai sg13g2_o21ai_1 buf_0 sg13g2_buf_4 delay sg13g2_dlygate4sd3_1
}
set spare_gap_logic {buf_1 sg13g2_buf_4 buf_2 sg13g2_buf_4 buf_3 sg13g2_buf_4 buf_4 sg13g2_buf_4}
set spare_diodes {diode_0 sg13g2_antennanp diode_1 sg13g2_antennanp diode_2 sg13g2_antennanp diode_3 sg13g2_antennanp}

# Create and connect one group
# Every logic input and flip-flop data input is tied low, at most
# spare_tie_loads to a tie cell. Outputs, diodes and the tie-high stay open
# for a later metal change. The flip-flops are left free of dont_touch, since
# the clock network and the scan stitching reconnect them.
proc spare_create {name kind x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set domain [expr {$kind eq "ring" ? "ring_clk" : "core_clk"}]
  set band [expr {$y >= $::band_y ? "north" : "south"}]
  set cells {}
  set low_pins {}

  # Flip-flops, one free-running and one behind the nearest clock gate
  set in_band {}
  foreach register [dict get $::gated_registers $domain] {
    if {$domain eq "ring_clk" || ([lindex $register 1] >= $::band_y ? "north" : "south") eq $band} {
      lappend in_band $register
    }
  }
  set gated_net [spare_nearest $in_band $x $y]
  set on_tree {}
  foreach register [dict get $::registers $domain] {
    if {[lindex $register 3] eq [dict get $::domain_root $domain]} {
      lappend on_tree $register
    }
  }
  set reset_net [spare_nearest $on_tree $x $y]
  if {$gated_net eq "" || $reset_net eq ""} {
    error "spares: no gated clock or reset net of $domain for $name"
  }
  foreach role {flop_free flop_gated} clock [list [$block findNet $domain] $gated_net] {
    set inst [odb::dbInst_create $block [$db findMaster $::spare_flop_cell] ${name}_$role]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm RESET_B] connect $reset_net
    set q_net [odb::dbNet_create $block ${name}_${role}_q]
    [$inst findITerm Q] connect $q_net
    lappend low_pins [$inst findITerm D]
    lappend cells $inst
  }

  # Logic, delay and diode cells
  set content $::spare_logic
  if {$kind eq "gap"} {
    lappend content {*}$::spare_gap_logic
  }
  lappend content {*}$::spare_diodes
  foreach {role master_name} $content {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$role]
    lappend cells $inst
    if {[string match sg13g2_antenna* $master_name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend low_pins $iterm
      }
    }
  }

  # Tie cells
  set tie_count [expr {([llength $low_pins] + $::spare_tie_loads - 1) / $::spare_tie_loads}]
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster [lindex $::tie_low 0]] ${name}_tie_low_$index]
    set net [odb::dbNet_create $block ${name}_low_$index]
    [$tie findITerm [lindex $::tie_low 1]] connect $net
    foreach iterm [lrange $low_pins [expr {$index * $::spare_tie_loads}] [expr {($index + 1) * $::spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie
  }
  lappend cells [odb::dbInst_create $block [$db findMaster [lindex $::tie_high 0]] ${name}_tie_high]
  return $cells
}

# Place a group compactly in two rows near a point
# Candidate spots are tried in order of their distance from the point, on
# row pairs within spare_search of it, and the first pair whose spans are
# free of fixed cells and other groups takes the group.
proc spare_place {cells x y} {
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set rows {{} {}}
  set widths {0 0}
  foreach inst $cells {
    set index [expr {[lindex $widths 0] < $total / 2 ? 0 : 1}]
    lset rows $index [concat [lindex $rows $index] [list $inst]]
    lset widths $index [expr {[lindex $widths $index] + [[$inst getMaster] getWidth]}]
  }
  set width [expr {max([lindex $widths 0], [lindex $widths 1])}]
  set base_y [expr {$::row_base + round(double($y - $::row_base - $::row_pitch) / $::row_pitch) * $::row_pitch}]
  set reach [expr {round($::spare_search * $::dbu)}]
  set candidates {}
  for {set offset_y [expr {-$reach / $::row_pitch}]} {$offset_y * $::row_pitch <= $reach} {incr offset_y} {
    for {set offset_x [expr {-$reach / (10 * $::site_step)}]} {$offset_x * 10 * $::site_step <= $reach} {incr offset_x} {
      set left [expr {(($x - $width / 2) / $::site_step + 10 * $offset_x) * $::site_step}]
      set bottom [expr {$base_y + $offset_y * $::row_pitch}]
      set cost [expr {abs($left + $width / 2 - $x) + abs($bottom + $::row_pitch - $y)}]
      lappend candidates [list $cost $left $bottom]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost left bottom
    set orients {}
    foreach index {0 1} {
      lappend orients [spare_span $left [expr {$bottom + $index * $::row_pitch}] [lindex $widths $index]]
    }
    if {"" in $orients} {
      continue
    }
    foreach index {0 1} {
      set row_y [expr {$bottom + $index * $::row_pitch}]
      set cursor $left
      foreach inst [lindex $rows $index] {
        $inst setOrient [lindex $orients $index]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        incr cursor [[$inst getMaster] getWidth]
      }
      spare_occupy $left $row_y [expr {$left + [lindex $widths $index]}] [expr {$row_y + $::row_pitch}]
    }
    return [list [expr {$left + $width / 2}] [expr {$bottom + $::row_pitch}]]
  }
  error "spares: no room for a group within $::spare_search um of [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
}

# Add a group and record its centre
set spare_groups {}
proc spare_group {kind x y} {
  set name spare_${kind}_[llength [lsearch -all -index 0 $::spare_groups $kind]]
  set centre [spare_place [spare_create $name $kind $x $y] $x $y]
  lappend ::spare_groups [list $kind $name {*}$centre]
  return $centre
}

# Distance from sampled row sites to the nearest group
# Sites are taken every ten sites and at each segment end. The result is the
# worst distance in microns and its site.
proc spare_worst_site {} {
  set bucket [expr {round($::spare_reach * $::dbu)}]
  set buckets [dict create]
  foreach group $::spare_groups {
    lassign $group kind name x y
    dict lappend buckets [expr {$x / $bucket}],[expr {$y / $bucket}] [list $x $y]
  }
  set worst 0.0
  set worst_site {0 0}
  dict for {y segments} $::row_segments {
    set site_y [expr {$y + $::row_pitch / 2}]
    foreach segment $segments {
      lassign $segment x0 x1
      set sites {}
      for {set x [expr {$x0 + $::site_step / 2}]} {$x < $x1} {incr x [expr {10 * $::site_step}]} {
        lappend sites $x
      }
      lappend sites [expr {$x1 - $::site_step / 2}]
      foreach x $sites {
        set nearest 1e18
        set column [expr {$x / $bucket}]
        set row [expr {$site_y / $bucket}]
        foreach key [list [expr {$column - 1}],[expr {$row - 1}] $column,[expr {$row - 1}] [expr {$column + 1}],[expr {$row - 1}] \
            [expr {$column - 1}],$row $column,$row [expr {$column + 1}],$row \
            [expr {$column - 1}],[expr {$row + 1}] $column,[expr {$row + 1}] [expr {$column + 1}],[expr {$row + 1}]] {
          if {[dict exists $buckets $key]} {
            foreach point [dict get $buckets $key] {
              set distance [expr {hypot($x - [lindex $point 0], $site_y - [lindex $point 1])}]
              if {$distance < $nearest} {
                set nearest $distance
              }
            }
          }
        }
        if {$nearest > $bucket} {
          foreach group $::spare_groups {
            set distance [expr {hypot($x - [lindex $group 2], $site_y - [lindex $group 3])}]
            if {$distance < $nearest} {
              set nearest $distance
            }
          }
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_site [list $x $site_y]
        }
      }
    }
  }
  return [list [expr {$worst / $::dbu}] {*}$worst_site]
}

# Find the band edge and the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set band_y 1e18
set middle {}
foreach {wrapper plan} $macro_plan {
  set inst [$block findInst $wrapper.u_macro]
  if {[lindex $plan 0] eq "middle"} {
    lappend middle [list [[$inst getBBox] xMin] $inst]
    set band_y [expr {min($band_y, [[$inst getBBox] yMin])}]
  }
}

# Find each SRAM's pin edge
# The signal pins' centre tells the edge. The result is the edge's y and the
# direction away from the macro.
proc spare_pin_edge {inst} {
  set box [$inst getBBox]
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$sum_y / $count < ([$box yMin] + [$box yMax]) / 2} {
    return [list [$box yMin] -1]
  }
  return [list [$box yMax] 1]
}

# Keep groups off the rows beside the SRAM pins
# The SRAM pin buffers are placed in the first rows beyond each pin edge's
# halo, and groups there pushed them aside and crowded the routes into the
# pins (run spares-64a: 637 global-route overflows after three iterations,
# most along the pin edge of u_obuf_even).
set sorted_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
foreach inst $sorted_macros {
  set box [$inst getBBox]
  lassign [spare_pin_edge $inst] edge_y direction
  set near [expr {$edge_y + $direction * round($macro_halo * $dbu)}]
  set far [expr {$near + $direction * round($spare_pin_clearance * $row_height * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  spare_occupy [expr {[$box xMin] - $halo}] [expr {min($near, $far)}] [expr {[$box xMax] + $halo}] [expr {max($near, $far)}]
}

# Place the ring_clk group beside the ring node's registers
set sum_x 0.0
set sum_y 0.0
set count 0
foreach register [dict get $gated_registers ring_clk] {
  set sum_x [expr {$sum_x + [lindex $register 0]}]
  set sum_y [expr {$sum_y + [lindex $register 1]}]
  incr count
}
if {$count == 0} {
  error "spares: no gated ring_clk register"
}
spare_group ring [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]

# Place a group with extra buffers in each middle-row gap
set middle [lsort -integer -index 0 $middle]
for {set index 1} {$index < [llength $middle]} {incr index} {
  set west [[lindex $middle $index-1 1] getBBox]
  set east [[lindex $middle $index 1] getBBox]
  spare_group gap [expr {([$west xMax] + [$east xMin]) / 2}] [expr {([$east yMin] + [$east yMax]) / 2}]
}

# Place groups at the tile centres that fall on rows
# A centre within half a pitch of a ring or gap group is left to that group,
# so that a middle-row gap holds one group.
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $dbu / $spare_pitch))}]
set tiles [expr {int(ceil(double([$core dy]) / $dbu / $spare_pitch))}]
set skipped 0
set covered 0
for {set row 0} {$row < $tiles} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $tiles)}]
    set row_y [expr {$row_base + ($y - $row_base) / $row_pitch * $row_pitch}]
    set nearest 1e18
    foreach group $spare_groups {
      set nearest [expr {min($nearest, hypot($x - [lindex $group 2], $y - [lindex $group 3]))}]
    }
    if {$nearest < $spare_pitch * $dbu / 2} {
      incr covered
    } elseif {[dict exists $row_segments $row_y] && [lsearch -exact [lmap segment [dict get $row_segments $row_y] \
        {expr {$x >= [lindex $segment 0] && $x < [lindex $segment 1]}}] 1] >= 0} {
      spare_group grid $x $y
    } else {
      incr skipped
    }
  }
}
puts "spares: $columns x $tiles grid, [expr {$columns * $tiles - $skipped - $covered}] groups on rows, $covered beside a ring or gap group, $skipped points on macros"

# Place a group beside the middle of each SRAM's pin edge
# It goes just beyond the rows kept for the pin buffers, unless a group lies
# within half the reach already.
foreach inst $sorted_macros {
  set box [$inst getBBox]
  lassign [spare_pin_edge $inst] edge_y direction
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {$edge_y + $direction * round(($macro_halo + ($spare_pin_clearance + 1) * $row_height) * $dbu)}]
  set nearest 1e18
  foreach group $spare_groups {
    set nearest [expr {min($nearest, hypot($x - [lindex $group 2], $y - [lindex $group 3]))}]
  }
  if {$nearest > $spare_reach * $dbu / 2} {
    spare_group edge $x $y
  }
}

# Fill the sites that remain too far from a group
# The group goes to the worst site, and the search repeats until every
# sampled site lies within the query reach, which is kept under the checked
# reach because the sampling can miss the worst site by a few microns.
while 1 {
  lassign [spare_worst_site] worst x y
  if {$worst <= $spare_query_reach} {
    break
  }
  puts [format "spares: site at %.1f %.1f um is %.1f um from a group" [expr {$x / $dbu}] [expr {$y / $dbu}] $worst]
  spare_group query $x $y
}

# Connect the supplies, then keep every cell but the flip-flops
# global_connect skips cells that are marked dont_touch.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}

# Report the groups
set spare_cells 0
set spare_area 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
foreach kind {ring gap grid edge query} {
  puts "spares: [llength [lsearch -all -index 0 $spare_groups $kind]] $kind groups"
}
puts [format "spares: %d groups, %d cells, %.0f um2, worst sampled site %.1f um from a group" \
  [llength $spare_groups] $spare_cells $spare_area $worst]
