# Power of a final database with its core_clk leaves swapped, as an estimate
#
# Reads one power workload of scripts/power_workloads.sh (its layout, typical
# SPEF, port constraints and activity, under build/power/WORKLOAD) and gives
# the total power of the standard cells and macros at typical, then again with
# every sg13g2_buf_4 leaf (clock_leaf_N) of up to LEAF_FANOUT registers
# swapped to LEAF_CELL, and a leaf of a single register to SINGLE_CELL. The
# wires stay as extracted, so the figures are estimates. It also gives the
# worst slew at the loads of the swapped leaves.
#
#   WORKLOAD=build/power/workload LEAF_CELL=sg13g2_buf_2 SINGLE_CELL=sg13g2_buf_1 \
#     openroad -no_splash -no_init -threads 1 -exit scripts/estimate_leaf_swap.tcl
namespace eval ::so {}
foreach name {WORKLOAD LEAF_CELL SINGLE_CELL} {
  if {![info exists ::env($name)]} { puts "estimate_leaf_swap: $name is not set"; exit 1 }
}
set leaf_fanout [expr {[info exists ::env(LEAF_FANOUT)] ? $::env(LEAF_FANOUT) : 8}]
set work $::env(WORKLOAD)
foreach path [list $work/power/power.tcl $work/layout/final.odb $work/parasitics/typ_1p20V_25C.spef \
    $work/power/ports.sdc $work/activity/activity.tcl] {
  if {![file exists $path]} { puts "estimate_leaf_swap: $path is missing"; exit 1 }
}
# The libraries that the workload's power run read
set libs {}
foreach line [split [exec cat $work/power/power.tcl] \n] {
  if {[regexp {^set ::so::libs (.*)$} $line -> value]} { set libs [subst $value] }
}
if {[llength $libs] == 0} { puts "estimate_leaf_swap: no libraries in $work/power/power.tcl"; exit 1 }
foreach lib $libs { read_liberty $lib }
read_db $work/layout/final.odb
set spef $work/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $work/power/ports.sdc
source $work/activity/activity.tcl

proc total_mw {} {
  set total 0.0
  foreach inst [sta::network_leaf_instances] {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  return [expr {$total * 1e3}]
}
proc load_count {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  return 0
}
puts [format "estimate_leaf_swap: %s as built %.4f mW" $work [total_mw]]
set swapped {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^clock_leaf_[0-9]+$} $name] || [[$inst getMaster] getName] ne "sg13g2_buf_4"} continue
  set loads [load_count $inst]
  if {$loads > $leaf_fanout} continue
  replace_cell [get_cells $name] [expr {$loads == 1 ? $::env(SINGLE_CELL) : $::env(LEAF_CELL)}]
  lappend swapped $name
}
puts [format "estimate_leaf_swap: %d leaves of up to %d registers swapped, %.4f mW" \
  [llength $swapped] $leaf_fanout [total_mw]]
set worst 0.0
set worst_pin ""
foreach name $swapped {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction==input"] {
    foreach vertex [$pin vertices] {
      foreach rf {rise fall} {
        set slew [$vertex slew_scenes_string $rf [sta::parse_scenes_or_all {}] max 0 4]
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
      }
    }
  }
}
puts [format "estimate_leaf_swap: worst slew at the swapped leaves' loads %.4f ns, at %s" $worst $worst_pin]
