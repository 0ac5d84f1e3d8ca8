# Base layer fingerprint
# Every instance goes in, fill, taps and diodes too, with its master, place
# and orientation. The listing is hashed whole and by master, so that a
# difference can be traced to the masters that hold it.

read_db $::env(FINGERPRINT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the instances
set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [format "%s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $x $y \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set lines [lsort $lines]

# Hash them whole and by master
proc listing_hash {lines} {
  return [lindex [exec sha256sum << "[join $lines \n]\n"] 0]
}

set by_master [dict create]
foreach line $lines {
  dict lappend by_master [lindex $line 1] $line
}
set out [open $::env(FINGERPRINT_OUT) w]
puts $out "# Fingerprint of [$block getName]'s final database: instance name, master, place in DBU ($dbu per um),"
puts $out "# orientation and placement status, sorted and hashed with SHA-256. Written by scripts/base_fingerprint.tcl."
puts $out "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $out "instances [llength $lines] [listing_hash $lines]"
foreach master [lsort [dict keys $by_master]] {
  set group [dict get $by_master $master]
  puts $out "master $master [llength $group] [listing_hash $group]"
}
close $out
puts "base_fingerprint: [llength $lines] instances of [dict size $by_master] masters written to $::env(FINGERPRINT_OUT)"
