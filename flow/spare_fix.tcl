# Stowe-SCR spare cells kept fixed

# Fix the spare cells again
# Timing repair can leave a spare flip-flop PLACED after trying a move on it
# (spare_grid_2_flop_free at global route, run spares-64d), and the next
# legalization could then move it.
proc fix_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  if {$count} {
    puts "fix_spares: $count spare cells fixed again"
  }
}
