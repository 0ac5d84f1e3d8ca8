# Stowe-SCR core_clk balancing behind the clock gates
# Sourced by flow/cts.tcl after the tree builder, before the SRAM tree.
#
# The tree builder balances the gated branches of core_clk by chains of
# delay buffers, and it puts them ahead of the clock gates, where they toggle
# on every cycle whether the gate is open or not: 330 sg13g2_buf_16 drew
# 6.31 mW of the 15.90 mW at idle, and idle missed its limit of 15% of full
# load (run first-pass-64). Here those chains are taken out and the same
# latency is put back behind each gate, between the gate and its registers,
# where it toggles only while the gate is open. Registers under no gate get
# their chain ahead of the tree buffer that serves them alone.
#
# Each gate, from the outermost in, gets as many delay cells as fit in the
# gap between the latest register under it and the latest register of the
# clock, so that no register is made later than that one. A second round
# adds cells where a gap of more than one cell is left.

proc balance_update {} {
  # Legal places, new parasitics, and arrivals brought up to date: the
  # chains are placed in a stack beside their gate, and legalizing them
  # moved some far enough to add up to 1.7 ns on their branch
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc balance_passes {master} {
  # A cell that the clock passes through: a buffer, a delay cell or a gate
  return [expr {[string match sg13g2_buf_* $master] || $master eq $::clock_balance_delay_cell
    || $master eq $::clock_gate_cell}]
}

proc balance_sinks_below {net} {
  # Every clock sink below a net, through buffers and gates
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[balance_passes $master]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[balance_sinks_below $out]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc balance_gates_below {net} {
  # Every clock gate below a net, through buffers and gates
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      lappend gates $inst
    }
    if {[balance_passes $master]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend gates {*}[balance_gates_below $out]
      }
    }
  }
  return $gates
}

proc balance_arrival {iterm} {
  # The slow-corner core_clk arrival at a clock pin, or nothing at a pin
  # that core_clk does not reach
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $clocks core_clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $clocks core_clk slow]]
}

proc balance_latest {sinks} {
  set latest 0.0
  foreach iterm $sinks {
    set arrival [balance_arrival $iterm]
    if {$arrival ne ""} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

proc balance_chain {net masters x y} {
  # Put a chain of delay cells, the first driven by the net's driver and the
  # last driving all the net's loads
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set end_net [odb::dbNet_create $block clock_balance_net_$::balance_count]
  $end_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $end_net
  }
  set input $net
  set count [llength $masters]
  for {set index 0} {$index < $count} {incr index} {
    set name clock_balance_$::balance_count
    incr ::balance_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters $index]] $name]
    if {$index == $count - 1} {
      set output $end_net
    } else {
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
    }
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round(($x + 3.0 * ($index % 6)) * $dbu)}] \
      [expr {round(($y + $::row_height * ($index / 6)) * $dbu)}]
    $inst setPlacementStatus PLACED
    set input $output
  }
}

proc balance_masters {gap coarse_step fine_step} {
  # Delay cells for a gap: slow delay cells, then a buffer that drives the
  # loads with a sharp edge; or buffers alone for a short gap
  set coarse [expr {int(floor(($gap - $fine_step) / $coarse_step))}]
  if {$coarse > 0} {
    return [concat [lrepeat $coarse $::clock_balance_delay_cell] [list $::clock_balance_cell]]
  }
  set fine [expr {int(floor($gap / $fine_step))}]
  if {$fine > 0} {
    return [lrepeat $fine $::clock_balance_cell]
  }
  return {}
}

# Take out the tree builder's delay chains on core_clk
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_*_core_clk [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
}
puts "clock_balance: $removed delay buffers of the tree builder removed"

# Find the gates and the tree buffers that serve only ungated registers
set root_net [[[$block findInst clock_root_core] findITerm X] getNet]
set all_sinks [balance_sinks_below $root_net]
set gates [balance_gates_below $root_net]
proc balance_free_tops {net} {
  # The highest buffers below a net whose cones hold registers and no gate
  set tops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst getFirstOutput] getNet]
    if {[llength [balance_gates_below $out]] == 0} {
      if {[llength [balance_sinks_below $out]] > 0} {
        lappend tops $inst
      }
    } else {
      lappend tops {*}[balance_free_tops $out]
    }
  }
  return $tops
}
set free_tops [balance_free_tops $root_net]

# Order the gates from the outermost in
proc balance_depth {inst} {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      incr depth
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[balance_passes $master]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $depth
}
set ordered {}
foreach gate $gates {
  lappend ordered [list [balance_depth $gate] $gate]
}
set ordered [lsort -integer -index 0 $ordered]

balance_update
set unreached {}
foreach iterm $all_sinks {
  if {[balance_arrival $iterm] eq ""} {
    lappend unreached [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
if {[llength $unreached] > 0} {
  puts "clock_balance: [llength $unreached] clock sinks without a core_clk arrival: [lrange $unreached 0 9]"
}
set target [balance_latest $all_sinks]
puts [format "clock_balance: %d registers, %d gates, %d ungated tree tops, latest register at %.3f ns" \
  [llength $all_sinks] [llength $gates] [llength $free_tops] $target]

# The first round sizes the chains with a cautious delay per delay cell, above
# the cell's own, so that no register ends up later than the target, and ends
# each chain on a buffer; the second adds delay cells at the delay measured in
# the first, and the last two fill what is left with buffers, sized with the
# delay per buffer measured in the round before.
set balance_count 0
set coarse_step $clock_balance_delay_step
set fine_step $clock_balance_step
set buffer_delay 0.12
foreach round {1 2 3 4} {
  set added 0
  set level -1
  set measured {}
  foreach entry $ordered {
    lassign $entry depth gate
    if {$depth != $level} {
      balance_update
      set level $depth
    }
    set out [[$gate findITerm GCLK] getNet]
    set sinks [balance_sinks_below $out]
    if {[llength $sinks] == 0} {
      continue
    }
    set latest [balance_latest $sinks]
    set gap [expr {$target - $latest}]
    switch $round {
      1 {set masters [balance_masters $gap $coarse_step $fine_step]}
      2 {set masters [lrepeat [expr {max(0, int(floor($gap / $coarse_step)))}] $clock_balance_delay_cell]}
      default {set masters [balance_masters $gap 1e9 $fine_step]}
    }
    if {[llength $masters] > 0} {
      lassign [[$gate findITerm GCLK] getAvgXY] found x y
      balance_chain $out $masters [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
      incr added [llength $masters]
      if {[llength [balance_gates_below $out]] == 0} {
        lappend measured [list $sinks $latest $masters]
      }
    }
  }
  balance_update
  foreach top $free_tops {
    set input [[$top findITerm A] getNet]
    set sinks [balance_sinks_below [[$top getFirstOutput] getNet]]
    set gap [expr {$target - [balance_latest $sinks]}]
    switch $round {
      1 {set masters [balance_masters $gap $coarse_step $fine_step]}
      2 {set masters [lrepeat [expr {max(0, int(floor($gap / $coarse_step)))}] $clock_balance_delay_cell]}
      default {set masters [balance_masters $gap 1e9 $fine_step]}
    }
    if {[llength $masters] > 0} {
      # A net of its own feeds this buffer, so that the chain delays it alone
      set feed [odb::dbNet_create $block clock_balance_feed_$balance_count]
      $feed setSigType CLOCK
      [$top findITerm A] disconnect
      [$top findITerm A] connect $feed
      set first [lindex $masters 0]
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $first] clock_balance_$balance_count]
      incr balance_count
      [$driver findITerm A] connect $input
      [$driver findITerm X] connect $feed
      lassign [[$top findITerm A] getAvgXY] found x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      incr added
      if {[llength $masters] > 1} {
        balance_chain $feed [lrange $masters 1 end] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
        incr added [expr {[llength $masters] - 1}]
      }
    }
  }
  balance_update

  # Measure on the gates with no gate below them
  set coarse_sum 0.0
  set coarse_count 0
  set fine_sum 0.0
  set fine_count 0
  foreach entry $measured {
    lassign $entry sinks latest masters
    set delay [expr {[balance_latest $sinks] - $latest}]
    set buffers [llength [lsearch -all -exact $masters $clock_balance_cell]]
    set cells [expr {[llength $masters] - $buffers}]
    if {$cells > 0} {
      set coarse_sum [expr {$coarse_sum + ($delay - $buffers * $buffer_delay) / $cells}]
      incr coarse_count
    } elseif {$buffers > 0} {
      set fine_sum [expr {$fine_sum + $delay / $buffers}]
      incr fine_count
    }
  }
  if {$coarse_count > 0} {
    # A margin of 5% keeps the second round short of the target
    set coarse_step [expr {1.05 * $coarse_sum / $coarse_count}]
  }
  if {$fine_count > 0} {
    # Adding a buffer also unloads the gate, so that a short chain shows
    # less delay per buffer than a long one; the step stays at 0.10 ns or
    # more, so that the next round does not overshoot
    set fine_step [expr {max($fine_sum / $fine_count, 0.10)}]
    set buffer_delay $fine_step
  }
  puts [format "clock_balance: round %d added %d delay cells; next %.3f ns a delay cell, %.3f ns a buffer" \
    $round $added $coarse_step $fine_step]
}

balance_update
set arrivals {}
foreach iterm $all_sinks {
  set arrival [balance_arrival $iterm]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "clock_balance: %d delay cells; register clock arrivals at slow min %.3f, 10%% %.3f, median %.3f, 90%% %.3f, max %.3f ns" \
  $balance_count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 10}]] [lindex $arrivals [expr {$count / 2}]] \
  [lindex $arrivals [expr {$count * 9 / 10}]] [lindex $arrivals end]]
