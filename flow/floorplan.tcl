# Stowe-SCR floorplan

source flow/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read views and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design stowe_scr
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Strip the buffers that ABC added for fanout
remove_buffers

# Share tie cells among up to eight pins, the library's fanout limit
# Synthesis gives every constant pin a tie cell of its own, and most of them
# hold the reset pin of a flip-flop without reset. Register loads are grouped
# in name order, so that one tie cell serves neighbouring bits of one
# register. An SRAM's pins share only among themselves, since a tie cell that
# reaches two SRAMs gets a net across the die, and in order along the SRAM's
# edge: grouped by name, bits of one bus lie up to 660 um apart, and their
# long tie nets broke the SRAM input slew limit (run first-pass-64).
proc share_ties {block master_name port limit} {
  set ties {}
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} {
        continue
      }
      if {[[$load getMaster] isBlock]} {
        # An SRAM's pins are grouped by their place along its edge
        set box [[$iterm getMTerm] getBBox]
        set key [format %012d [expr {([$box xMin] + [$box xMax]) / 2}]]
        dict lappend groups [$load getName] [list $key $iterm]
      } else {
        dict lappend groups "" [list [$load getName]/[[$iterm getMTerm] getName] $iterm]
      }
    }
  }
  set loads {}
  foreach group [lsort [dict keys $groups]] {
    set members [lsort -index 0 [dict get $groups $group]]
    lappend loads {*}$members
    set padding [expr {($limit - [llength $members] % $limit) % $limit}]
    for {set index 0} {$index < $padding} {incr index} {
      lappend loads {}
    }
  }

  # Reconnect the loads to the first tie cells, a group of pins each
  set count 0
  set pins 0
  foreach entry $loads {
    if {$entry ne {}} {
      set tie [lindex $ties [expr {$count / $limit}]]
      set net [[$tie findITerm $port] getNet]
      set iterm [lindex $entry 1]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      incr pins
    }
    incr count
  }

  # Remove the tie cells left without loads
  set kept [expr {($count + $limit - 1) / $limit}]
  foreach tie [lrange $ties $kept end] {
    set net [[$tie findITerm $port] getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts [format "floorplan: %s shared, %d cells for %d pins, %d removed" \
    $master_name $kept $pins [expr {[llength $ties] - $kept}]]
}

share_ties $block [lindex $tie_high 0] [lindex $tie_high 1] 8
share_ties $block [lindex $tie_low 0] [lindex $tie_low 1] 8

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d cells, %.0f um2 of cells, %.0f um2 in %d macros" \
  [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area $macro_area [llength $macros]]

# Fix the outline at the die of RTL freeze
# The outline was sized once from the first synthesis at 52% utilization and
# is now a fixed figure of the specification, so that a change of cell area
# no longer moves the die, the macros or the pins.
set die_width $die_width_um
set die_height $die_height_um
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$die_width - $core_x0}]
set core_y1 [expr {$die_height - $core_y0}]
set utilization [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "floorplan: die %.2f x %.2f um, %.1f%% of the core used at synthesis" $die_width $die_height [expr {100 * $utilization}]]
if {$utilization > $core_utilization_max} {
  error [format "floorplan: the synthesized cells fill %.1f%% of the fixed core" [expr {100 * $utilization}]]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Snap routing tracks to the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find each SRAM by its wrapper
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}.*" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no SRAM inside $wrapper"
}

# Place the three macro rows
set core [$block getCoreArea]
set middle_width 0.0
foreach {wrapper plan} $macro_plan {
  if {[lindex $plan 0] eq "middle"} {
    set master [[find_macro $wrapper] getMaster]
    set middle_width [expr {$middle_width + double([$master getWidth]) / $dbu}]
  }
}
set middle_count [llength [lsearch -all -index 0 [dict values $macro_plan] middle]]
set middle_width [expr {$middle_width + ($middle_count - 1) * $middle_row_gap}]
set middle_x [expr {($core_x0 + $core_x1 - $middle_width) / 2}]
set middle_y [expr {$core_y0 + $south_band_height}]

foreach {wrapper plan} $macro_plan {
  lassign $plan row slot orientation
  set inst [find_macro $wrapper]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  switch $row {
    north { set y [expr {$core_y1 - $height}] }
    south { set y $core_y0 }
    middle { set y $middle_y }
  }
  if {$row eq "middle"} {
    set x [expr {$middle_x + $slot * ($width + $middle_row_gap)}]
  } elseif {$slot eq "west"} {
    set x $core_x0
  } else {
    set x [expr {$core_x1 - $width}]
  }
  set x [expr {floor(($x - $core_x0) / $site_width) * $site_width + $core_x0}]
  set y [expr {floor(($y - $core_y0) / $row_height) * $row_height + $core_y0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "floorplan: %-12s %s at (%.2f, %.2f) %s" $wrapper [$inst getName] $x $y $orientation]
}

# Check macro legality
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name ox0 oy0 ox1 oy1
    if {$x0 - $halo < $ox1 && $ox0 < $x1 + $halo && $y0 - $halo < $oy1 && $oy0 < $y1 + $halo} {
      error "floorplan: [$inst getName] and $name overlap within their halos"
    }
  }
  lappend boxes [list [$inst getName] $x0 $y0 $x1 $y1]
}

# Remove rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Centre the north and south pins
set die_mid [expr {$die_width / 2}]
set north_names [get_ports $north_pins]
set south_names [get_ports $south_pins]
set west_names [get_ports $west_pins]
set east_names [get_ports $east_pins]
proc span {ports} {
  return [expr {[llength $ports] * $::pin_tracks * 0.48 / 2 + 10}]
}
set north_half [span $north_names]
set south_half [span $south_names]
set_io_pin_constraint -region top:[expr {$die_mid - $north_half}]-[expr {$die_mid + $north_half}] -pin_names $north_names
set_io_pin_constraint -region bottom:[expr {$die_mid - $south_half}]-[expr {$die_mid + $south_half}] -pin_names $south_names

# Start the pass-through pins just above the output buffer keep-out
set obuf [find_macro u_obuf_even]
set pass_low [expr {double([[$obuf getBBox] yMax]) / $dbu + $macro_halo}]
set pass_high [expr {$pass_low + 2 * [span $west_names]}]
set_io_pin_constraint -region left:$pass_low-$pass_high -pin_names $west_names
set_io_pin_constraint -region right:$pass_low-$pass_high -pin_names $east_names
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_tracks -min_distance_in_tracks

# Keep the pins of release 1.2
# The chip is built around release 1.2's pins, and place_pins may move one
# when the netlist changes, so every pin is compared with the frame extracted
# from that release and all are placed from the frame if any differ.
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc pins_off_frame {block frame_pins} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[pin_shapes $bterm] ne [dict get $frame_pins [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Read the frame into a database of its own
set frame_def constraints/stowe_scr_frame_1.2.def
set frame_db [odb::dbDatabase_create]
odb::read_lef $frame_db $tech_lef
odb::read_lef $frame_db $cell_lef
foreach lef $macro_lefs {
  odb::read_lef $frame_db $lef
}
set frame_block [[odb::read_def [$frame_db getTech] $frame_def] getBlock]
set frame_pins [dict create]
foreach bterm [$frame_block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set frame_pins [$bterm getName] [pin_shapes $bterm]
  }
}
odb::dbDatabase_destroy $frame_db

# Check the ports against the frame
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set missing {}
foreach name [dict keys $frame_pins] {
  if {$name ni $ports} {
    lappend missing $name
  }
}
set added {}
foreach name $ports {
  if {![dict exists $frame_pins $name]} {
    lappend added $name
  }
}
if {[llength $missing] || [llength $added]} {
  error "floorplan: the ports differ from $frame_def: [llength $missing] missing ([join [lrange $missing 0 4] ", "]), [llength $added] added ([join [lrange $added 0 4] ", "])"
}

# Place every pin from the frame if the placer moved any
set moved [pins_off_frame $block $frame_pins]
puts "floorplan: place_pins put [llength $moved] of [llength $ports] pins elsewhere than $frame_def"
if {[llength $moved]} {
  puts "floorplan: moved [join [lrange $moved 0 9] ", "][expr {[llength $moved] > 10 ? ", ..." : ""}]"
  set tech [ord::get_db_tech]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $frame_pins [$bterm getName]] {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus PLACED
  }
  set moved [pins_off_frame $block $frame_pins]
  if {[llength $moved]} {
    error "floorplan: [llength $moved] pins still differ from $frame_def: [join [lrange $moved 0 4] ", "]"
  }
  puts "floorplan: placed all [llength $ports] pins from $frame_def"
}

# Replace the flip-flops by scan flip-flops here, because scan_replace
# crashes on IHP once the power grid exists. Chains are stitched later.
scan_replace

# Record the floorplan
set record [open $build/floorplan.txt w]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "die_um %.2f %.2f" $die_width $die_height]
puts $record [format "core_um %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $record [format "utilization %.4f" $utilization]
close $record

write_db $build/2_floorplan.odb.tmp
file rename -force $build/2_floorplan.odb.tmp $build/2_floorplan.odb
