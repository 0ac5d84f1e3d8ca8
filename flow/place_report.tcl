# Stowe-SCR placement timing and density

source flow/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the placed design and the sign-off constraints
read_db $build/4_place.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# Report timing at the slow corner
estimate_parasitics -placement
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set violations [sta::endpoint_violation_count max]
puts [format "place: worst setup slack %.3f ns, TNS %.3f ns, %d violating endpoints" $slack $tns $violations]
puts [format "place: setup goal %.3f ns %s" $setup_slack_goal [expr {$slack >= $setup_slack_goal ? "met" : "missed"}]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $build/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_drv.txt

# List the worst paths by unit
proc unit_of {name} {
  if {[regexp {^g_\w+(\[\d+\])\.(u_\w+)} $name -> index unit]} {
    return $unit$index
  }
  if {![regexp {^([^./]+)[./]} $name -> unit]} {
    return port
  }
  return [expr {[string index $unit 0] eq "_" ? "top" : $unit}]
}
set worst [open $build/place_worst.txt w]
puts $worst [format "worst setup slack %.3f ns\nTNS %.3f ns\nviolating endpoints %d\n" $slack $tns $violations]
puts $worst [format "%-8s %-24s %-24s %s" slack "start unit" "end unit" "start -> end"]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $worst [format "%-8.3f %-24s %-24s %s -> %s" [get_property $path slack] [unit_of $start] [unit_of $end] $start $end]
}
close $worst

# Fail on unconstrained endpoints, except unstitched scan pins and bounded reset inputs
check_setup -verbose -unconstrained_endpoints > $build/place_unconstrained.txt
set unconstrained {}
set block [ord::get_db_block]
set file [open $build/place_unconstrained.txt]
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set escaped [string map {[ \\[ ] \\]} $name]
  set split [string last / $escaped]
  if {$split > 0 && [regexp {/(SCD|SCE)$} $name]} {
    set inst [$block findInst [string range $escaped 0 [expr {$split - 1}]]]
    if {$inst ne "NULL" && [[$inst findITerm [string range $escaped [expr {$split + 1}] end]] getNet] eq "NULL"} {
      continue
    }
  }
  set object [expr {$split < 0 ? [get_ports -quiet $escaped] : [get_pins -quiet $escaped]}]
  if {$object ne "" && [llength [find_timing_paths -to $object -path_delay max]]} {
    continue
  }
  lappend unconstrained $name
}
close $file
if {[llength $unconstrained]} {
  puts "place: unconstrained endpoints: [lrange $unconstrained 0 19]"
  error "place: [llength $unconstrained] endpoints are unconstrained"
}

# Measure density by band and in bins
set dbu [$block getDbUnitsPerMicron]
set band_y 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_(spec_even|gain|spec_odd)\.} [$inst getName]]} {
    set band_y [expr {min($band_y, [[$inst getBBox] yMin])}]
  }
}
set row_area [dict create north 0.0 south 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set band [expr {[$box yMin] >= $band_y ? "north" : "south"}]
  dict set row_area $band [expr {[dict get $row_area $band] + double([$box dx]) * [$box dy]}]
}
set bin [expr {50 * $dbu}]
set core [$block getCoreArea]
set cell_area [dict create north 0.0 south 0.0]
set cell_count [dict create north 0 south 0]
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lassign [$inst getLocation] x y
  set band [expr {$y >= $band_y ? "north" : "south"}]
  dict set cell_area $band [expr {[dict get $cell_area $band] + $area}]
  dict incr cell_count $band
  set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
  dict set bins $key [expr {([dict exists $bins $key] ? [dict get $bins $key] : 0.0) + $area}]
}
set total_cells [expr {[dict get $cell_count north] + [dict get $cell_count south]}]
set density [open $build/place_density.txt w]
foreach band {north south} {
  set line [format "%s band: %d cells (%.1f%%), %.0f um2 of cells on %.0f um2 of rows, density %.1f%%" $band \
    [dict get $cell_count $band] [expr {100.0 * [dict get $cell_count $band] / $total_cells}] \
    [expr {[dict get $cell_area $band] / $dbu / $dbu}] [expr {[dict get $row_area $band] / $dbu / $dbu}] \
    [expr {100 * [dict get $cell_area $band] / [dict get $row_area $band]}]]
  puts "place: $line"
  puts $density $line
}
puts $density [format "band edge y %.2f um" [expr {double($band_y) / $dbu}]]
close $density
set map [open $build/place_density_map.csv w]
puts $map "bin_um,50\ncolumns,[expr {[$core dx] / $bin + 1}]\nrows,[expr {[$core dy] / $bin + 1}]"
dict for {key area} $bins {
  puts $map "[join $key ,],[format %.3f [expr {$area / $bin / $bin}]]"
}
close $map
set north_density [expr {[dict get $cell_area north] / [dict get $row_area north]}]
if {$north_density > $north_band_density_max} {
  error [format "place: north band density %.1f%% is over %.0f%%" [expr {100 * $north_density}] [expr {100 * $north_band_density_max}]]
}

# Write a DEF and its LEF list for pictures
set lefs [open $build/4_place.lefs w]
puts $lefs [join [concat [list $tech_lef $cell_lef] $macro_lefs] "\n"]
close $lefs
write_def $build/4_place.def

