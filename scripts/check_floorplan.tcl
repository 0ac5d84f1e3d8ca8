# Stowe-SCR floorplan check

source flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

# Read the placed database, or a later one that CHECK_ODB names
set at_placement [expr {![info exists ::env(CHECK_ODB)]}]
if {$at_placement} {
  set build $::env(BUILD_DIR)
  set database $build/4_place.odb
} else {
  set database $::env(CHECK_ODB)
}
puts "check_floorplan: reading $database"
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc result {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc figure {name detail} {
  puts [format "%-5s %-22s %s" info $name $detail]
}

# Utilization at floorplan and die shape
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$at_placement} {
  set record [dict create]
  set file [open $build/floorplan.txt]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] >= 2} {
      dict set record [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
  set utilization [expr {([dict get $record cell_area_um2] + [dict get $record macro_area_um2]) / $core_area}]
  result utilization [expr {$utilization <= $core_utilization_max}] \
    [format "%.3f, at most %.3f" $utilization $core_utilization_max]
} else {
  # Report the later utilization only, because the clock tree and repair
  # grow the cell area past the floorplan's figure.
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  figure utilization [format "%.3f of the core, fill aside" [expr {$used / $core_area}]]

  # Count the cells by kind
  set kinds [dict create flip-flops 0 "clock gates" 0 ties 0 "clock buffers" 0 \
    "pass-through repeaters" 0 "other buffers" 0 diodes 0 logic 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set output [$inst getFirstOutput]
    set clock_out [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
    if {[string match *dfrbp* $name]} {
      set kind flip-flops
    } elseif {[string match *lgcp* $name]} {
      set kind "clock gates"
    } elseif {[string match *tie* $name]} {
      set kind ties
    } elseif {[string match *antenna* $name]} {
      set kind diodes
    } elseif {[string match pass_repeater_* [$inst getName]]} {
      set kind "pass-through repeaters"
    } elseif {[regexp {_(buf|dlygate)} $name] && $clock_out} {
      set kind "clock buffers"
    } elseif {[regexp {_(buf|dlygate)} $name]} {
      set kind "other buffers"
    } else {
      set kind logic
    }
    dict incr kinds $kind
  }
  set total 0
  dict for {kind count} $kinds {
    incr total $count
  }
  figure cells [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "]
  figure "cells, total" "$total placed cells, fill aside"
}
result "die outline" [expr {abs([um [$die dx]] - $die_width_um) < 0.005 && abs([um [$die dy]] - $die_height_um) < 0.005}] \
  [format "%.2f x %.2f um (%.0f um2) against %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
  [expr {[um [$die dx]] * [um [$die dy]]}] $die_width_um $die_height_um]

# Macro rows and orientations
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [lindex [split [$inst getName] .] 0] $inst
  }
}
set middle_x0 1e12
set middle_x1 -1e12
set tolerance [expr {round($row_height * $dbu)}]
foreach {wrapper plan} $macro_plan {
  lassign $plan row slot orientation
  if {![dict exists $macros $wrapper]} {
    result "macro $wrapper" 0 "not found"
    continue
  }
  set inst [dict get $macros $wrapper]
  set box [$inst getBBox]
  switch $row {
    north { set placed [expr {[$core yMax] - [$box yMax] < $tolerance}] }
    south { set placed [expr {[$box yMin] - [$core yMin] < $tolerance}] }
    middle {
      set target [expr {[$core yMin] + round($south_band_height * $dbu)}]
      set placed [expr {abs([$box yMin] - $target) < $tolerance}]
      set middle_x0 [expr {min($middle_x0, [$box xMin])}]
      set middle_x1 [expr {max($middle_x1, [$box xMax])}]
    }
  }
  if {$slot eq "west"} {
    set placed [expr {$placed && [$box xMin] - [$core xMin] < $tolerance}]
  } elseif {$slot eq "east"} {
    set placed [expr {$placed && [$core xMax] - [$box xMax] < $tolerance}]
  }
  result "macro $wrapper" [expr {$placed && [$inst getOrient] eq $orientation}] \
    [format "%s at (%.2f, %.2f), %s %s expected" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $row $orientation]
}
set offset [expr {($middle_x0 + $middle_x1 - [$core xMin] - [$core xMax]) / 2}]
result "middle row centred" [expr {abs($offset) < $tolerance}] [format "%.2f um off centre" [um $offset]]

# Density of the north and south bands
set band_y 1e12
foreach {wrapper plan} $macro_plan {
  if {[lindex $plan 0] eq "middle" && [dict exists $macros $wrapper]} {
    set band_y [expr {min($band_y, [[[dict get $macros $wrapper] getBBox] yMin])}]
  }
}
set row_area [dict create north 0.0 south 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set band [expr {[$box yMin] >= $band_y ? "north" : "south"}]
  dict set row_area $band [expr {[dict get $row_area $band] + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area [dict create north 0.0 south 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set band [expr {[lindex [$inst getLocation] 1] >= $band_y ? "north" : "south"}]
  dict set cell_area $band [expr {[dict get $cell_area $band] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach band {north south} {
  set rows [dict get $row_area $band]
  set density($band) [expr {$rows > 0 ? [dict get $cell_area $band] / $rows : 1.0}]
  set detail($band) [format "%.1f%%, %.0f um2 of cells on %.0f um2 of rows" \
    [expr {100 * $density($band)}] [dict get $cell_area $band] $rows]
}
result "north band density" [expr {$band_y < 1e12 && $density(north) <= $north_band_density_max}] \
  [format "%s, at most %.0f%%" $detail(north) [expr {100 * $north_band_density_max}]]
figure "south band density" $detail(south)

# Halos kept clear of cells
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
dict for {wrapper inst} $macros {
  set box [$inst getBBox]
  lappend keepouts [list $wrapper [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set own [$inst getHalo]
  result "halo $wrapper" [expr {$own ne "NULL" && [$own xMin] >= $halo && [$own yMin] >= $halo}] \
    [format "%.1f um required" $macro_halo]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout wrapper x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 5} {
        puts "      [$inst getName] lies inside the keep-out of $wrapper"
      }
      incr intruders
    }
  }
}
result keep-outs [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# Pin sides
set obuf_top [[[dict get $macros u_obuf_even] getBBox] yMax]
set middle_top [[[dict get $macros u_gain] getBBox] yMax]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side ""
  foreach {edge patterns} [list north $north_pins south $south_pins west $west_pins east $east_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  switch $side {
    north { set ok [expr {[$box yMax] == [$die yMax] && abs($x - $centre) < [$die dx] / 8}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && abs($x - $centre) < [$die dx] / 8}] }
    west { set ok [expr {[$box xMin] == [$die xMin] && $y > $obuf_top && $y < $middle_top}] }
    east { set ok [expr {[$box xMax] == [$die xMax] && $y > $obuf_top && $y < $middle_top}] }
    default { set ok 0 }
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set level [$layer getRoutingLevel]
  set lowest [[$tech findLayer $signal_layer_min] getRoutingLevel]
  set highest [[$tech findLayer $signal_layer_max] getRoutingLevel]
  if {!$ok || $level < $lowest || $level > $highest} {
    lappend misplaced "$name ($side, [$layer getName])"
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"

# Routing layers and supply layers
set lowest [$tech findRoutingLayer [$block getMinRoutingLayer]]
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
result "signal layers" [expr {[$lowest getName] eq $signal_layer_min && [$highest getName] eq $signal_layer_max}] \
  "[$lowest getName] to [$highest getName], $signal_layer_min to $signal_layer_max expected"
set top_shapes 0
set supply_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_pins]
result "supply layers" [expr {$top_shapes == 0 && $supply_layers eq "TopMetal1"}] \
  "$top_shapes shapes on TopMetal2, block supply pins on $supply_layers"

# Spare groups
# CHECK_DROP_GROUP removes one group in this session, to see the checks fail
# on a layout without it.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_([a-z]+)_\d+)_} [$inst getName] -> group kind]} {
    dict lappend groups $group $inst
  }
}
if {[info exists ::env(CHECK_DROP_GROUP)]} {
  set dropped $::env(CHECK_DROP_GROUP)
  if {![dict exists $groups $dropped]} {
    puts "check_floorplan: no group $dropped to remove"
    exit 1
  }
  foreach inst [dict get $groups $dropped] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  foreach inst [dict get $groups $dropped] {
    odb::dbInst_destroy $inst
  }
  dict unset groups $dropped
  puts "check_floorplan: removed group $dropped for this check"
}

# Trace a clock pin to its port, noting any clock gate on the way
proc clock_source {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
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
    if {[[$driver getMaster] getName] eq $::clock_gate_cell} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return [list none $gated]
}

# Spare list and the cells a metal change uses
# The list beside a final database, or CHECK_SPARES, may hold use lines:
# use CELL MASTER GROUP GATE PIN:NET ..., with - for an open pin. Lines are
# split on blanks, not read as Tcl lists, since net names keep their
# backslashes. Other keywords are left to the flow that reads them.
set spare_list ""
if {[info exists ::env(CHECK_SPARES)]} {
  set spare_list $::env(CHECK_SPARES)
} elseif {!$at_placement} {
  set spare_list [file join [file dirname $database] spare_list.txt]
}
set uses [dict create]
set use_faults {}
if {$spare_list ne ""} {
  puts "check_floorplan: reading $spare_list"
  if {[catch {open $spare_list} file]} {
    lappend use_faults "no readable spare list $spare_list"
  } else {
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      set fields [regexp -all -inline {\S+} $line]
      if {[lindex $fields 0] ne "use"} {
        continue
      }

      # Read the cell, its master and group, then each pin's net
      set where "[file tail $spare_list] line $number"
      if {[llength $fields] < 5} {
        lappend use_faults "$where: unreadable use line, CELL MASTER GROUP GATE expected: $line"
        continue
      }
      lassign $fields keyword cell master group gate
      set pins [dict create]
      set readable 1
      foreach field [lrange $fields 5 end] {
        if {![regexp {^([^:]+):(.+)$} $field -> pin net]} {
          lappend use_faults "$where: unreadable connection $field, PIN:NET expected"
          set readable 0
        } elseif {[dict exists $pins $pin]} {
          lappend use_faults "$where: pin $pin given twice"
          set readable 0
        } else {
          dict set pins $pin $net
        }
      }
      if {[dict exists $uses $cell]} {
        lappend use_faults "$where: $cell has a use line already, line [dict get $uses $cell line]"
        set readable 0
      }
      if {$readable} {
        dict set uses $cell [dict create master $master group $group gate $gate pins $pins line $number]
      }
    }
    close $file
    puts "check_floorplan: [dict size $uses] use lines"
  }
}

# Content, ties, clocks and placement of each group
set expected_logic {
  sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_and2_2 1 sg13g2_or2_2 1 sg13g2_xor2_1 1
  sg13g2_xnor2_1 1 sg13g2_mux2_2 1 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1
  sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 4 sg13g2_tiehi 1
}
set bad_groups {}
set centres {}
set kinds [dict create]
set flop_clocks [dict create]
set tie_nets 0
set used_masters [dict create]
set free_masters [dict create]
dict for {group insts} $groups {
  regexp {^spare_([a-z]+)_} $group -> kind
  dict incr kinds $kind
  set counts [dict create]
  set problems {}
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  set used_flops {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    dict incr counts $master
    set used [dict exists $uses [$inst getName]]
    if {$used} {
      dict incr used_masters $master
    } else {
      dict incr free_masters $master
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {![$inst isFixed]} {
      lappend problems "[$inst getName] not fixed"
    }
    foreach iterm [$inst getITerms] {
      if {$used || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL" || $master eq $spare_flop_cell} {
        continue
      }
      if {$master eq "sg13g2_antennanp"} {
        continue
      }
      set net [$iterm getNet]
      set tie ""
      if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] eq [lindex $tie_low 0]} {
            set tie [$pin getInst]
          }
        }
      }
      if {$tie eq "" || [llength [$net getITerms]] - 1 > $spare_tie_loads} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not tied low within $spare_tie_loads loads"
      }
    }

    # Keep a load on every tie-low
    # A tie-low whose last load moved to a new net would count as a removed
    # cell in the layout comparison of a metal change.
    if {$master eq [lindex $tie_low 0]} {
      set net [[$inst findITerm [lindex $tie_low 1]] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend problems "[$inst getName] drives no load"
      }
    }

    # Check a free flip-flop's data, reset and clock
    if {$master eq $spare_flop_cell && $used} {
      lappend used_flops [$inst getName]
    } elseif {$master eq $spare_flop_cell} {
      set data [[$inst findITerm D] getNet]
      set reset [[$inst findITerm RESET_B] getNet]
      if {$data eq "NULL" || ![string match spare_*_low_* [$data getName]] || $reset eq "NULL"} {
        lappend problems "[$inst getName] data not tied low or reset open"
      }
      lassign [clock_source [$inst findITerm CLK]] port gated
      dict lappend flop_clocks $group [list $port $gated]
    }
  }
  set expected $expected_logic
  dict set expected $spare_flop_cell 2
  if {$kind eq "gap"} {
    dict set expected sg13g2_buf_4 5
  }
  dict for {master count} $expected {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
      lappend problems "$master [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}] of $count"
    }
  }
  set clocks [expr {[dict exists $flop_clocks $group] ? [lsort [dict get $flop_clocks $group]] : {}}]
  set domain [expr {$kind eq "ring" ? "ring_clk" : "core_clk"}]

  # Leave a used flip-flop's clock to its use line
  set free_clocks [list [list $domain 0] [list $domain 1]]
  foreach name $used_flops {
    set gated [string match *_flop_gated $name]
    set free_clocks [lsearch -all -inline -exact -not $free_clocks [list $domain $gated]]
  }
  if {$clocks ne $free_clocks && [llength $used_flops] == 0} {
    lappend problems "flip-flop clocks $clocks, one free and one gated $domain expected"
  } elseif {$clocks ne $free_clocks} {
    lappend problems "free flip-flop clocks $clocks, [join $free_clocks {, }] expected"
  }
  if {$y1 - $y0 > 2 * round($row_height * $dbu) || $x1 - $x0 > round(100 * $dbu)} {
    lappend problems [format "spread over %.1f x %.1f um" [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
  }
  if {[llength $problems]} {
    lappend bad_groups "$group: [join [lrange $problems 0 2] {, }]"
  }
  lappend centres [list $group $kind [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
foreach line [lrange $bad_groups 0 4] {
  puts "      $line"
}
result "spare groups" [expr {[dict size $groups] > 0 && [llength $bad_groups] == 0}] \
  "[dict size $groups] groups ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]), [llength $bad_groups] with faults"
result "spare ring group" [expr {[dict exists $kinds ring] && [dict get $kinds ring] == 1}] "one group on ring_clk expected"

# Used spares against their use lines
# A used cell carries exactly the nets of its line; the free cells were held
# to their ties with the groups above.
if {$spare_list ne ""} {
  dict for {name use} $uses {
    set where "[file tail $spare_list] line [dict get $use line]"
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^(spare_[a-z]+_\d+)_} $name -> group]} {
      lappend use_faults "$where: $name is not a spare cell of the database"
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $use master]} {
      lappend use_faults "$where: $name is $master, not [dict get $use master]"
      continue
    }
    if {$group ne [dict get $use group]} {
      lappend use_faults "$where: $name belongs to $group, not [dict get $use group]"
    }

    # Compare every signal pin, then look for pins the cell lacks
    set pins [dict get $use pins]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
      if {![dict exists $pins $pin]} {
        lappend use_faults "$where: $name/$pin, on $net, missing from the line"
        continue
      }
      if {[dict get $pins $pin] ne $net} {
        lappend use_faults "$where: $name/$pin on $net, [dict get $pins $pin] on the line"
      }
      dict unset pins $pin
    }
    foreach pin [dict keys $pins] {
      lappend use_faults "$where: $name has no signal pin $pin"
    }
  }

  # Report the cells by master and each fault
  foreach {label masters} [list "spare cells used" $used_masters "spare cells free" $free_masters] {
    set total 0
    set parts {}
    foreach master [lsort [dict keys $masters]] {
      incr total [dict get $masters $master]
      lappend parts "[dict get $masters $master] $master"
    }
    figure $label [expr {$total ? "$total: [join $parts {, }]" : "none"}]
  }
  foreach line $use_faults {
    puts "      $line"
  }
  result "spare use" [expr {[llength $use_faults] == 0}] \
    "[dict size $uses] use lines, [llength $use_faults] faults"
}

# One group with extra buffers in each middle-row gap
set middle {}
foreach {wrapper plan} $macro_plan {
  if {[lindex $plan 0] eq "middle"} {
    lappend middle [[dict get $macros $wrapper] getBBox]
  }
}
set middle [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $middle]
set empty_gaps 0
for {set index 1} {$index < [llength $middle]} {incr index} {
  set west [lindex $middle $index-1]
  set east [lindex $middle $index]
  set found 0
  foreach centre $centres {
    lassign $centre group kind x y
    if {$kind eq "gap" && $x > [$west xMax] && $x < [$east xMin] && $y > [$east yMin] && $y < [$east yMax]} {
      set found 1
    }
  }
  if {!$found} {
    incr empty_gaps
  }
}
result "spare gaps" [expr {[llength $middle] == 3 && $empty_gaps == 0}] \
  "$empty_gaps of [expr {[llength $middle] - 1}] middle-row gaps without a group"

# Distance from every row site to the nearest group centre
set bucket [expr {round($spare_reach * $dbu)}]
set buckets [dict create]
foreach centre $centres {
  lassign $centre group kind x y
  dict lappend buckets [expr {$x / $bucket}],[expr {$y / $bucket}] [list $x $y]
}
set site [expr {round($site_width * $dbu)}]
set worst 0.0
set worst_site {0 0}
set sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row_bucket [expr {$y / $bucket}]
  for {set x [expr {[$box xMin] + $site / 2}]} {$x < [$box xMax]} {incr x $site} {
    incr sites
    set column [expr {$x / $bucket}]
    set nearest 1e18
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [expr {$column + $i}],[expr {$row_bucket + $j}]
        if {[dict exists $buckets $key]} {
          foreach point [dict get $buckets $key] {
            set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
          }
        }
      }
    }
    if {$nearest > $bucket} {
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 2], $y - [lindex $centre 3]))}]
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_site [list $x $y]
    }
  }
}
result "spare reach" [expr {$sites > 0 && [llength $centres] > 0 && $worst <= $spare_reach * $dbu}] \
  [format "%d row sites, the worst at (%.2f, %.2f) is %.1f um from a group centre, at most %.0f um" \
    $sites [um [lindex $worst_site 0]] [um [lindex $worst_site 1]] [um $worst] $spare_reach]

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
