# Stowe-SCR: keep the north band's logic out of the south band in global placement
#
# Sourced by flow/place.tcl ahead of global placement. The middle row of
# SRAMs is a wall for vertical wires: they block Metal2 to Metal4, and the
# only vertical way across is the two 80 um gaps between them. In run
# closure-64 the placer drew the last transform stages (g_pair[1], g_tail)
# toward the output reorder, and put 135 engine cells below the gain SRAM. A
# multiplier net from above the SRAM to a register below it was routed round
# the SRAM (163 fF, 2.08 ns of slew) and missed setup by 0.017 ns.
#
# The south band's own logic is the output reorder (u_output), the
# pass-through (u_pass) and every cell whose loads all lie in them or at the
# south edge's ports. They join a group whose region is the south band, below
# the lower edge of the middle row, and every other cell is kept out of that
# band. The region is only a global-placement fence: release_bands takes it
# away before repair and legalization, so that repair and tree buffers may go
# anywhere.

set bands_block [ord::get_db_block]
set bands_dbu [$bands_block getDbUnitsPerMicron]

# The band edge: the lower edge of the middle row of SRAMs
set band_edge 1e12
foreach inst [$bands_block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_(spec_even|gain|spec_odd)\.} [$inst getName]]} {
    set band_edge [expr {min($band_edge, [[$inst getBBox] yMin])}]
  }
}
if {$band_edge == 1e12} {
  error "place_bands: no middle-row SRAM found"
}

# Output ports on the south edge count as south loads
set south_ports {}
foreach bterm [$bands_block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] < $band_edge} {
        dict set south_ports [$bterm getName] 1
      }
    }
  }
}

# Seed the south set with the south modules' cells, then add backwards every
# cell whose loads all lie in the south set or at south ports
proc bands_is_sequential {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE}} {
      return 1
    }
  }
  return 0
}
set south [dict create]
set worklist {}
foreach inst [$bands_block getInsts] {
  if {[regexp {^(u_output|u_pass)\.} [$inst getName]] || [string match pass_repeater_* [$inst getName]]} {
    dict set south [$inst getName] 1
    lappend worklist $inst
  }
}
proc bands_all_loads_south {inst} {
  global south south_ports
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {![dict exists $south [[$load getInst] getName]]} {
        return 0
      }
      incr loads
    }
    foreach bterm [$net getBTerms] {
      if {![dict exists $south_ports [$bterm getName]]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}
while {[llength $worklist] > 0} {
  set inst [lindex $worklist end]
  set worklist [lrange $worklist 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set dinst [$driver getInst]
      set dmaster [$dinst getMaster]
      if {[dict exists $south [$dinst getName]] || [$dmaster isBlock]
          || [bands_is_sequential $dmaster] || [$dinst getPlacementStatus] ne "NONE"
          && [$dinst getPlacementStatus] ne "PLACED"} {
        continue
      }
      if {[bands_all_loads_south $dinst]} {
        dict set south [$dinst getName] 1
        lappend worklist $dinst
      }
    }
  }
}

# Fence the south band's own cells into the south band
# The placer keeps a group inside its region and every other cell outside
# it. With the north band as the region and its 37,000 cells as the group,
# the 750 cells left outside never spread (overflow 0.76 after 5,000
# iterations, trial on the closure-64 netlist), so the fence is drawn round
# the small south set instead.
set band_region [odb::dbRegion_create $bands_block south_band]
$band_region setRegionType EXCLUSIVE
set core [$bands_block getCoreArea]
odb::dbBox_create $band_region [$core xMin] [$core yMin] [$core xMax] $band_edge
set band_group [odb::dbGroup_create $band_region south_band]
set north_count 0
set south_count 0
foreach inst [$bands_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  if {[dict exists $south [$inst getName]]} {
    $band_group addInst $inst
    incr south_count
  } else {
    incr north_count
  }
}
puts [format "place_bands: band edge y %.2f um; %d movable cells fenced in the south band, %d kept out of it" \
  [expr {double($band_edge) / $bands_dbu}] $south_count $north_count]

# Block the macro halos and thin out the strips above the output buffers
# The global placer does not see the halos, which hold no rows, and spread
# cells over them; legalization then packed them into the 20.7 um strip
# between an output buffer and the middle row, 82% dense after placement and
# 92% after the clock tree on the release 1.3 netlist, and global routing
# overflowed along that strip (run spares-64b). The strips also take the SRAM
# pin buffers after placement, so they are held to a lower density here.
set band_blockages {}
set halo [expr {round($macro_halo * $bands_dbu)}]
foreach inst [$bands_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
  foreach {left bottom right top} [list $x0 $y0 $x1 [$box yMin] $x0 [$box yMax] $x1 $y1 \
      $x0 [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMin] $x1 [$box yMax]] {
    if {$right > $left && $top > $bottom} {
      lappend band_blockages [odb::dbBlockage_create $bands_block $left $bottom $right $top]
    }
  }
}
foreach inst [$bands_block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMax] >= $band_edge} {
    continue
  }
  set box [$inst getBBox]
  set strip [odb::dbBlockage_create $bands_block [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {$band_edge - $halo}]]
  $strip setMaxDensity [expr {100.0 * $strip_density_max}]
  lappend band_blockages $strip
}
puts "place_bands: [llength $band_blockages] blockages over the macro halos and the output buffer strips"

# Take the fence and the blockages away once global placement has run
# The legalizer would treat the strips' blockages as hard.
proc release_bands {} {
  global band_region band_group band_blockages
  foreach inst [$band_group getInsts] {
    $band_group removeInst $inst
  }
  odb::dbGroup_destroy $band_group
  odb::dbRegion_destroy $band_region
  foreach blockage $band_blockages {
    odb::dbBlockage_destroy $blockage
  }
  puts "place_bands: south band fence and blockages released"
}
