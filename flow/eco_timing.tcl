# Stowe-SCR second ECO round: timing and electrical repair on fresh parasitics
#
# The first ECO (flow/eco.tcl) repairs on the sign-off command's extraction
# of the routed database, but the nets that its repair creates or changes
# are timed on placement estimates, which draw a straight wire where the
# router must go round an SRAM. In run closure-64 that ECO reported +0.092 ns
# at u_engine...g_lane[1].u_cmul.re_sum[8]_reg/D and sign-off read -0.017 ns
# there. This round reads the sign-off command's extraction of the first
# ECO's database. If setup (scan controls held off), hold (scan controls
# free), slew and load all keep the recheck margin, it writes that database
# unchanged. Otherwise it repairs what is under that margin once more, with
# the ECO margins, reroutes the touched nets and repairs their antennas, as
# the first round does.

source flow/settings.tcl
source flow/spare_fix.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/6_3_eco.odb
# The typical corner is loaded only for the clock-pin slew, which the
# specification limits at typical
define_corners slow typ fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty -corner typ $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set block [ord::get_db_block]
read_spef -corner slow $build/6_4_parasitics/parasitics/slow_1p08V_125C.spef
read_spef -corner typ $build/6_4_parasitics/parasitics/typ_1p20V_25C.spef
read_spef -corner fast $build/6_4_parasitics/parasitics/fast_1p32V_m40C.spef

# Judge the first ECO's result
proc eco_timing_figures {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  # worst_slack_cmd gives seconds
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  return [list $setup $hold $slew $cap]
}
lassign [eco_timing_figures] setup hold slew cap
puts [format "eco_timing: before, setup %.3f ns, hold %.3f ns, %d slew and %d load violations" $setup $hold $slew $cap]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
unset_case_analysis [get_ports {scan_en scan_mode}]
report_checks -path_delay min -digits 3

# Register clock pins over the clock-pin slew limit at typical
# In run release-64d a level-3 tree buffer (sg13g2_buf_8) drove two of the
# tree stage's far-register buffers, 320 um west and 690 um east, and four
# registers beside it: 275 fF, of which 245 fF wire, and 152 to 167 ps at
# those four clock pins at typical against the specification's 150 ps. The
# pins are found on the sign-off command's typical extraction, with 10 ps
# of margin, and the buffer that drives each is given the next drive
# strength of its kind.
set clock_pin_slew_limit 0.140
# report_slews writes past with_output_to_variable, so the slew is read from
# the pin's timing vertices at the typical corner
proc typical_slew {pin} {
  array set keys {-corner typ}
  set scenes [sta::parse_scenes_or_all keys]
  set slews {}
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set value [$vertex slew_scenes_string $rf $scenes max 0 4]
      if {![string is double -strict $value]} {
        error "eco_timing: cannot read the slew of [get_full_name $pin]: $value"
      }
      lappend slews $value
    }
  }
  if {[llength $slews] == 0} {
    error "eco_timing: [get_full_name $pin] has no timing vertex"
  }
  return [tcl::mathfunc::max {*}$slews]
}
proc slow_clock_pin_drivers {limit} {
  set drivers {}
  # The SRAMs' clock pins are A_CLK and B_CLK, so this finds flip-flops and
  # clock gates
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [typical_slew $pin]
    if {$slew > $limit} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction==output"]
      set cell [get_cells -of_objects $driver]
      dict lappend drivers [get_full_name $cell] [list [get_full_name $pin] $slew]
      set ::clock_driver_cells([get_full_name $cell]) $cell
    }
  }
  return $drivers
}
set clock_slew_drivers [slow_clock_pin_drivers $clock_pin_slew_limit]
puts "eco_timing: [dict size $clock_slew_drivers] clock drivers with register clock pins over $clock_pin_slew_limit ns at typical"
dict for {driver pins} $clock_slew_drivers {
  foreach entry $pins {
    puts [format "eco_timing:   %s %.4f ns, driven by %s" [lindex $entry 0] [lindex $entry 1] $driver]
  }
}

if {$setup >= $eco_recheck_margin && $hold >= $eco_recheck_margin && $slew == 0 && $cap == 0
    && [dict size $clock_slew_drivers] == 0} {
  puts "eco_timing: every figure keeps the recheck margin of $eco_recheck_margin ns, the database is unchanged"
  fix_spares
  write_db $build/6_5_eco.odb.tmp
  file rename -force $build/6_5_eco.odb.tmp $build/6_5_eco.odb
  exit
}

# Record each net's pins and each instance's master
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# Give each clock driver of a slow register clock pin the next drive strength
set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16}
set resized 0
foreach driver [dict keys $clock_slew_drivers] {
  set cell $::clock_driver_cells($driver)
  set master [get_property $cell ref_name]
  if {![dict exists $stronger $master]} {
    puts "eco_timing: $driver ($master) has no stronger buffer of its kind, its clock pins stay as they are"
    continue
  }
  replace_cell $cell [dict get $stronger $master]
  puts "eco_timing: $driver $master to [dict get $stronger $master]"
  incr resized
}
if {$resized > 0} {
  lassign [eco_timing_figures] setup hold slew cap
  puts [format "eco_timing: after the clock drivers (wires as extracted), setup %.3f ns, hold %.3f ns, %d slew and %d load violations" \
    $setup $hold $slew $cap]
}

# Repair only what is under the recheck margin, with the first round's margins
# A trial of this round on the closure-64 database that repaired hold as
# well as setup put 129 hold buffers on pt_in paths that sign-off read at
# +0.039 ns or more, and 56 of those input nets then broke the antenna rule.
# Each repair runs only where its own figure needs it.
if {$slew > 0 || $cap > 0} {
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
}

# Space the wires of SRAM outputs over their load limit
# repair_design cannot split an SRAM output net whose only load is the
# buffer that flow/sram_pins.tcl gave it. In run release-64c the buffers of
# u_obuf_even's first read data pins stand up to 146 um from their pins,
# since the first pass-through stage fills the channel above them, and
# B_DOUT[0] loaded 70 fF against its 64 fF limit at the slow corner, over
# half of it coupling to neighbouring wires. Such a net is routed again at
# twice the layers' spacing, on its own wire widths.
if {$cap > 0} {
  with_output_to_variable cap_report {report_check_types -max_capacitance -violators}
  set spaced {}
  foreach line [split $cap_report "\n"] {
    if {[regexp {^\s*(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL"} {
          lappend spaced $net
        }
      }
    }
  }
  if {[llength $spaced] > 0} {
    set tech [[ord::get_db] getTech]
    set widths {}
    set spacings {}
    foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
      set layer [$tech findLayer $layer_name]
      lappend widths $layer_name [expr {double([$layer getWidth]) / [$block getDbUnitsPerMicron]}]
      lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / [$block getDbUnitsPerMicron]}]
    }
    create_ndr -name sram_output_spacing -width $widths -spacing $spacings
    foreach net $spaced {
      assign_ndr -ndr sram_output_spacing -net [$net getName]
      dict set before [$net getName] {}
      puts "eco_timing: [$net getName] routed again at twice the spacing"
    }
  }
}
set_dont_use $hold_dont_use
if {$setup < $eco_recheck_margin} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
if {$hold < $eco_recheck_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
lassign [eco_timing_figures] setup hold slew cap
puts [format "eco_timing: after repair (new nets estimated), setup %.3f ns, hold %.3f ns, %d slew and %d load violations" \
  $setup $hold $slew $cap]

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
fix_spares
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Reroute every net whose pins changed or moved, and every wide clock net
# The incremental detailed router left 24 of the 38 trunk nets of the core_clk
# network open where it reworked their double-width wires near a pin (first
# ECO round of run network-64a), so those nets are routed afresh each time.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]
      || [$net getNonDefaultRule] ne "NULL"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco_timing: $rerouted nets to reroute"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/6_5_eco_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $droute_end_iter

# Repair antennas on the final wires, then check, as the first round does
proc eco_antenna_nets {report_file} {
  file delete -force $report_file
  check_antennas -report_file $report_file
  set nets {}
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach line [split [read $report] "\n"] {
      if {[regexp {^Net: (\S+)} $line -> name]} {
        lappend nets $name
      }
    }
    close $report
  }
  return [lsort -unique $nets]
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
set antenna_round 0
while {[llength [set antenna_nets [eco_antenna_nets $build/6_5_eco_antenna.rpt]]] > 0 && $antenna_round < 3} {
  global_route -start_incremental
  set diodes {}
  foreach name $antenna_nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [$inst getMaster] eq $diode_master} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master eco_timing_diode_$diode_count]
      [$diode findITerm A] connect $net
      lassign [$iterm getAvgXY] found x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend diodes $diode
      incr diode_count
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  fix_spares
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build/6_5_eco_drc.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter $droute_end_iter
  incr antenna_round
  puts "eco_timing: antenna round $antenna_round, [llength $antenna_nets] nets, [llength $diodes] diodes"
}
puts "eco_timing: $antenna_round rounds of antenna repair on the routed wires, [llength $antenna_nets] nets left"

# Fill again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

fix_spares
write_db $build/6_5_eco.odb.tmp
file rename -force $build/6_5_eco.odb.tmp $build/6_5_eco.odb
