# Stowe-SCR spare list

# Read the chain positions
set chain_of [dict create]
set chains [open $build/scan_chains.txt]
while {[gets $chains line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) } $line -> chain]} {
    set position 0
    continue
  }
  incr position
  dict set chain_of $line [list $chain $position]
}
close $chains

# Trace a flip-flop's clock back to its port
# The result is the innermost clock gate (or none), its enable net, the port
# and the number of cells passed.
proc spare_clock_path {iterm} {
  set gate none
  set enable none
  set stages 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list $gate $enable [[lindex [$net getBTerms] 0] getName] $stages]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    incr stages
    set master [[$driver getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      if {$gate eq "none"} {
        set gate [$driver getName]
        set enable [[[$driver findITerm GATE] getNet] getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  error "spare_list: the clock of [[$iterm getInst] getName] reaches no port"
}

# Write the groups, then each cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [dict create]
set cells {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z]+_\d+)_(.+)$} [$inst getName] -> group role]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend cells [list $group [$inst getName] $inst]
}
set record [open $build/spare_list.txt w]
puts $record "# Spare cells of stowe_scr, written by flow/spare_list.tcl from the final database"
puts $record "# group NAME KIND X Y: the group's centre in um"
puts $record "# cell NAME MASTER GROUP X Y: the cell's lower-left corner in um"
puts $record "# flop NAME MASTER GROUP X Y CLOCK STAGES GATE ENABLE CHAIN POSITION"
puts $record "#   GATE is the innermost clock gate and ENABLE its enable net, or none for a free-running flip-flop;"
puts $record "#   CHAIN and POSITION count from 0 and from scan_in (1)"
foreach group [lsort -dictionary [dict keys $groups]] {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach box [dict get $groups $group] {
    lassign $box left bottom right top
    set x0 [expr {min($x0, $left)}]
    set y0 [expr {min($y0, $bottom)}]
    set x1 [expr {max($x1, $right)}]
    set y1 [expr {max($y1, $top)}]
  }
  regexp {^spare_([a-z]+)_} $group -> kind
  puts $record [format "group %s %s %.2f %.2f" $group $kind [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}
set flops 0
foreach entry [lsort -dictionary -index 1 $cells] {
  lassign $entry group name inst
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set place [format "%.2f %.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[$inst findITerm SCD] eq "NULL"} {
    puts $record "cell $name $master $group $place"
    continue
  }
  lassign [spare_clock_path [$inst findITerm CLK]] gate enable port stages
  if {![dict exists $chain_of $name]} {
    error "spare_list: $name is in no scan chain"
  }
  lassign [dict get $chain_of $name] chain position
  puts $record "flop $name $master $group $place $port $stages $gate $enable $chain $position"
  incr flops
}
close $record
puts "spare_list: [dict size $groups] groups, [llength $cells] cells, $flops flip-flops in $build/spare_list.txt"
