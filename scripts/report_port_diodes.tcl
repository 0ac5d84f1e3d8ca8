# Stowe-SCR: distance from each data input pin to its antenna diode
#
# Reads the database that REPORT_ODB names (default build/flow/7_final.odb)
# and reports, for every port_diode_* instance, the x plus y distance from
# the centre of the block pin on its net to the centre of the diode. Stops
# with an error when no diode is found, or when a diode has no net or its
# net no block pin, so that a missing figure never reads as zero.
#
#   REPORT_ODB=build/flow/7_final.odb openroad -no_init -exit scripts/report_port_diodes.tcl

set database build/flow/7_final.odb
if {[info exists ::env(REPORT_ODB)]} {
  set database $::env(REPORT_ODB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box dbu} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set count 0
set over_50 0
set worst 0.0
set worst_pin ""
set lengths {}
foreach inst [$block getInsts] {
  if {![string match port_diode_* [$inst getName]]} {
    continue
  }
  incr count
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq ""} {
    error "report_port_diodes: [$inst getName] has no signal net"
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] == 0} {
    error "report_port_diodes: [$inst getName] is on [$net getName], which has no block pin"
  }
  set bterm [lindex $bterms 0]
  lassign [centre [$bterm getBBox] $dbu] pin_x pin_y
  lassign [centre [$inst getBBox] $dbu] diode_x diode_y
  set distance [expr {abs($pin_x - $diode_x) + abs($pin_y - $diode_y)}]
  lappend lengths $distance
  if {$distance > 50.0} {
    incr over_50
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_pin [$bterm getName]
  }
}
if {$count == 0} {
  error "report_port_diodes: no port_diode_* instance in $database"
}
set sum 0.0
foreach length $lengths {
  set sum [expr {$sum + $length}]
}
puts [format "report_port_diodes: %d diodes in %s" $count $database]
puts [format "report_port_diodes: mean %.1f um, %d over 50 um, worst %.1f um (%s)" \
        [expr {$sum / $count}] $over_50 $worst $worst_pin]
