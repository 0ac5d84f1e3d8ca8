# Stowe-SCR scan chains

set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]
set scan_clocks {core_clk ring_clk}
set scan_core_chains 7

# Find a port by its plain name
proc scan_port {block name} {
  foreach bterm [$block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "scan: port $name not found"
}

# Trace a clock pin back to its port
# Buffers, inverters and clock gates (GCLK to CLK) are passed. The result is
# the port name and the number of inversions, or an empty list.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend driver $pin
      }
    }
    if {[llength $driver] != 1} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
      if {[$cell is_inverter]} {
        incr inversions
      }
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} {
        return {}
      }
      set net [[lindex $inputs 0] getNet]
    } elseif {[[$driver getMTerm] getName] eq "GCLK" && [$master findMTerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Order flip-flops as a U from the south edge
# The west half runs north and the east half back south, each in bands that
# alternate direction, so both ends of the chain lie near the scan pins.
proc scan_order {flops band} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] \
    direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$direction * int(floor($y / $band))}]
      set across [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list $row $across $inst $x $y]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lrange $entry 2 4]
    }
  }
  return $order
}

# Collect the scan flip-flops and their clocks
set scan_flops [dict create]
foreach clock $scan_clocks {
  dict set scan_flops $clock {}
}
set unresolved {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      error "scan: [$inst getName]/$pin is already connected"
    }
  }
  if {[[$inst findITerm Q] getNet] eq "NULL"} {
    error "scan: [$inst getName]/Q has no net"
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  lassign $root clock inversions
  if {$clock ni $scan_clocks || $inversions % 2} {
    lappend unresolved "[$inst getName] ([expr {$root eq {} ? {no clock port} : "$clock, $inversions inversions"}])"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scan_dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scan_dbu}]
  dict lappend scan_flops $clock [list $inst $x $y]
}
if {[llength $unresolved]} {
  puts "scan: [llength $unresolved] flip-flops have no clock port traced:"
  foreach line [lrange $unresolved 0 19] {
    puts "  $line"
  }
  error "scan: unresolved clocks"
}

# Find the synchronizer stages by name
# The netlist is flat, so scr_reset_sync and scr_sync2 are known by their
# register names: stage1 ahead of stage2 or q in the same instance.
set next_stage [dict create]
foreach clock $scan_clocks {
  foreach flop [dict get $scan_flops $clock] {
    set name [[lindex $flop 0] getName]
    if {![regexp {^(.+)\.stage1_reg$} $name -> prefix]} {
      continue
    }
    foreach second {stage2_reg q_reg} {
      if {[$scan_block findInst $prefix.$second] ne "NULL"} {
        dict set next_stage $name $prefix.$second
      }
    }
  }
}
if {[dict size $next_stage] == 0} {
  error "scan: no synchronizer first stage found"
}

# Sort the core clock flip-flops from west to east
# A first stage takes its second stage's place in this order, so that the
# strip boundaries below can keep the two together.
set keyed {}
foreach flop [dict get $scan_flops core_clk] {
  lassign $flop inst x y
  lappend keyed [list $inst $x $y $x $y 1]
}
foreach flop $keyed {
  set name [[lindex $flop 0] getName]
  if {[dict exists $next_stage $name]} {
    set second [lsearch -index 0 -exact $keyed [$scan_block findInst [dict get $next_stage $name]]]
    if {$second < 0} {
      error "scan: $name and [dict get $next_stage $name] are on different clocks"
    }
    lassign [lindex $keyed $second] - - - x y
    lset keyed [lsearch -index 0 -exact $keyed [lindex $flop 0]] [lreplace $flop 3 5 $x $y 0]
  }
}
set core_flops [lsort -real -index 3 [lsort -real -index 4 [lsort -integer -index 5 $keyed]]]
set ring_flops [dict get $scan_flops ring_clk]
set core_count [llength $core_flops]
if {$core_count < 2 * $scan_core_chains || [llength $ring_flops] < 2} {
  error "scan: $core_count core_clk and [llength $ring_flops] ring_clk flip-flops"
}

# Cut the strips, balanced to one flip-flop
# A first stage that would end a strip trades places with the flip-flop
# after its second stage.
set scan_band 20.0
set chains {}
set start 0
for {set index 0} {$index < $scan_core_chains} {incr index} {
  set length [expr {$core_count / $scan_core_chains + ($index < $core_count % $scan_core_chains)}]
  set cut [expr {$start + $length}]
  if {$cut < $core_count && [lindex $core_flops $cut-1 5] == 0} {
    set swap [lindex $core_flops $cut+1]
    lset core_flops $cut+1 [lindex $core_flops $cut-1]
    lset core_flops $cut-1 $swap
  }
  set strip {}
  foreach flop [lrange $core_flops $start $cut-1] {
    lappend strip [lrange $flop 0 2]
  }
  lappend chains [list core_clk [scan_order $strip $scan_band]]
  set start $cut
}
lappend chains [list ring_clk [scan_order $ring_flops $scan_band]]

# Move each first stage just ahead of its second stage
# Its Q then feeds only its own synchronizer, and no chain ends on it.
set sync_stages [concat [dict keys $next_stage] [dict values $next_stage]]
set reordered {}
foreach entry $chains {
  lassign $entry clock order
  foreach {first second} $next_stage {
    set names {}
    foreach flop $order {
      lappend names [[lindex $flop 0] getName]
    }
    set from [lsearch -exact $names $first]
    if {$from < 0} {
      continue
    }
    set flop [lindex $order $from]
    set order [lreplace $order $from $from]
    set names [lreplace $names $from $from]
    set to [lsearch -exact $names $second]
    if {$to < 0} {
      error "scan: $first and $second fall in different chains"
    }
    set order [linsert $order $to $flop]
  }

  # End on a flip-flop that can drive scan_out
  # The nearest one to the end whose Q drives no port and is no synchronizer
  # stage moves to the end.
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $order $position 0]
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [$inst getName] ni $sync_stages} {
      break
    }
  }
  if {$position < 0} {
    error "scan: no flip-flop of a $clock chain can drive scan_out"
  }
  set flop [lindex $order $position]
  set order [linsert [lreplace $order $position $position] end $flop]
  lappend reordered [list $clock $order]
}
set chains $reordered

# Check the synchronizer pairs in the final order
set pairs 0
foreach entry $chains {
  set names {}
  foreach flop [lindex $entry 1] {
    lappend names [[lindex $flop 0] getName]
  }
  foreach {first second} $next_stage {
    set from [lsearch -exact $names $first]
    if {$from >= 0 && [lsearch -exact $names $second] == $from + 1} {
      incr pairs
    }
  }
}
if {$pairs != [dict size $next_stage]} {
  error "scan: only $pairs of [dict size $next_stage] synchronizer first stages lie just ahead of their second"
}

# Find the middle of a port's pin in microns
proc scan_pin_point {bterm dbu} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Stitch the chains
set scan_en_net [[scan_port $scan_block scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan: scan_en has no net"
}
set record [open $build/scan_chains.txt w]
puts $record "# Scan chains written by flow/scan.tcl"
puts $record "# chain INDEX CLOCK LENGTH, then flip-flops from scan_in to scan_out"
set index 0
foreach entry $chains {
  lassign $entry clock order
  set scan_in [scan_port $scan_block "scan_in\[$index\]"]
  set scan_out [scan_port $scan_block "scan_out\[$index\]"]
  puts $record "chain $index $clock [llength $order]"

  # Link shift enable and shift data, flip-flop by flip-flop
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $scan_block [$scan_in getName]]
    $scan_in connect $previous
  }
  lassign [scan_pin_point $scan_in $scan_dbu] last_x last_y
  set length 0.0
  foreach flop $order {
    lassign $flop inst x y
    [$inst findITerm SCE] connect $scan_en_net
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
    puts $record [string map {\\ {}} [$inst getName]]
  }

  # Hand scan_out from its tie cell to the last Q
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  lassign [scan_pin_point $scan_out $scan_dbu] x y
  set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
  if {$old_net ne "NULL"} {
    set ties {}
    set others 0
    foreach pin [$old_net getITerms] {
      if {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
        lappend ties [$pin getInst]
      } else {
        incr others
      }
    }
    if {$others == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts [format "scan: chain %d %s %d flip-flops, %.1f mm Manhattan, %s to %s" $index $clock \
    [llength $order] [expr {$length / 1000.0}] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  incr index
}
close $record
puts "scan: [dict size $next_stage] synchronizer first stages just ahead of their second stage"
