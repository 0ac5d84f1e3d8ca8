# Stowe-SCR clock groups at one corner

source flow/settings.tcl

proc fail {message} {
  puts "FAIL  report_clock_groups: $message"
  exit 1
}

# Take the corner and the files from the environment
foreach name {CLOCK_CORNER CLOCK_ODB CLOCK_PARASITICS CLOCK_TABLE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_ODB)
set parasitics $::env(CLOCK_PARASITICS)
set table $::env(CLOCK_TABLE)
set network_list [expr {[info exists ::env(CLOCK_NETWORK)] ? $::env(CLOCK_NETWORK) : ""}]
switch -- $parasitics {
  spef {
    if {![info exists ::env(CLOCK_SPEF)]} {
      fail "CLOCK_SPEF is not set"
    }
    set spef $::env(CLOCK_SPEF)
    set inputs [list $spef]
    set source_label "sign-off SPEF"
    set parasitics_source $spef
  }
  placement {
    if {[info exists ::env(CLOCK_SPEF)]} {
      fail "CLOCK_SPEF is set with placement parasitics"
    }
    set inputs [list $platform_dir/setRC.tcl]
    set source_label "placement estimate"
    set parasitics_source "the placement estimate"
  }
  default {
    fail "CLOCK_PARASITICS must be spef or placement, not '$parasitics'"
  }
}

# Pick the corner's Liberty
switch -- $corner {
  slow {
    set libs $slow_libs
  }
  fast {
    set libs $fast_libs
  }
  typ {
    set libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    foreach master $sram_masters {
      lappend libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
    }
  }
  default {
    fail "corner must be slow, typ or fast, not '$corner'"
  }
}
foreach file [list $database {*}$inputs {*}$libs constraints/stowe_scr_func.sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Read the layout, the corner and the functional constraints
puts "report_clock_groups: $corner reading $database"
read_db $database
foreach lib $libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/stowe_scr_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Read the sign-off parasitics after the SDC
# A load that the SDC sets after the parasitics are read is not timed until
# they are read again.
if {$parasitics eq "spef"} {
  puts "report_clock_groups: $corner reading $spef"
  read_spef $spef
  set parasitics_title "parasitics from $spef"
}

# Estimate the parasitics from placement as the clock tree stage does
# A routed database would be timed on its placement alone, so it must be
# given with its SPEF instead.
if {$parasitics eq "placement"} {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$unplaced > 0 || $routed > 0} {
    fail "placement parasitics need a placed, unrouted database, $database has $unplaced unplaced instances and $routed routed nets"
  }
  puts "report_clock_groups: $corner estimating parasitics from placement"
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layer_min-$signal_layer_max
  estimate_parasitics -placement
  set parasitics_title "parasitics estimated from placement ($signal_layer_min-$signal_layer_max, setRC.tcl)"
}

# Check that every loaded net is annotated
# The unconnected SRAM outputs have no parasitics and no load, so only
# drivers with a load count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation summary from report_parasitic_annotation"
}
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    # Spare cells' outputs have no net at all
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "NULL"} {
      continue
    }
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unparsed line of report_parasitic_annotation: $line"
  }
  if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
    lappend loaded $name
  }
}
puts "report_clock_groups: $corner $unannotated unannotated drivers, [llength $loaded] of them with a load"
if {[llength $loaded] > 0} {
  fail "[llength $loaded] loaded nets without parasitics in $parasitics_source, first [lindex $loaded 0]"
}
sta::worst_slack_cmd max

# Rising clock arrival at a pin, midway between early and late
proc arrival {pin clock} {
  set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $clocks $clock]} {
    return ""
  }
  set corners [dict get $clocks $clock]
  if {[dict size $corners] != 1} {
    fail "[get_full_name $pin] has arrivals at [dict size $corners] corners"
  }
  return [sta::time_sta_ui [lindex $corners 1]]
}

# Collect the registers by clock, clock gates aside, and the SRAM clock pins
set macro_masters [::clock_arrival::macros]
set registers [dict create]
set clock_of [dict create]
set sram_pins {}
set sram_insts [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_masters} {
    set time [arrival $pin core_clk]
    if {$time ne ""} {
      dict set registers sram [get_full_name $pin] [list $time $pin]
      lappend sram_pins [get_full_name $pin]
      dict set sram_insts [get_full_name $cell] 1
    }
    continue
  }
  if {[get_property $cell is_clock_gate]} {
    continue
  }
  foreach clock {core_clk ring_clk} {
    set time [arrival $pin $clock]
    if {$time ne ""} {
      dict set registers $clock [get_full_name $pin] [list $time $pin]
      dict set clock_of [get_full_name $cell] $clock
      break
    }
  }
}
foreach clock {core_clk ring_clk} {
  if {![dict exists $registers $clock]} {
    fail "no register takes $clock"
  }
  puts "report_clock_groups: $corner $clock reaches [dict size [dict get $registers $clock]] registers"
}

# Compare with the mean that the port budgets use
set reference [dict create]
foreach clock {core_clk ring_clk} {
  set mean [mean_clock_arrival $clock]
  set sum 0.0
  dict for {name entry} [dict get $registers $clock] {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set own [expr {$sum / [dict size [dict get $registers $clock]]}]
  if {abs($own - $mean) > 0.001} {
    fail [format "%s mean %.4f ns over these registers, %.4f ns from mean_clock_arrival" $clock $own $mean]
  }
  dict set reference $clock $mean
}

# Find the port registers by edge
# Clock, reset and scan-control inputs are left out, since they reach every
# register of a domain.
set control_ports {core_clk ring_clk core_rst_n ring_rst_n scan_en scan_mode}
foreach name $control_ports {
  if {[get_ports -quiet $name] eq ""} {
    fail "port $name not found"
  }
}
set edge_patterns [list north $north_pins south $south_pins west $west_pins east $east_pins]
proc port_edge {name} {
  foreach {edge patterns} $::edge_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  fail "port $name is on no edge of flow/settings.tcl"
}
set port_groups [dict create]
proc add_port_register {port_name pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $::clock_of $cell]} {
    return
  }
  set clock [dict get $::clock_of $cell]
  if {$clock eq "core_clk"} {
    dict set ::port_groups "core_clk.port.[port_edge $port_name]" $cell 1
  }
  dict set ::port_groups $clock.port $cell 1
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $control_ports} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    add_port_register $name $pin
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    add_port_register $name $pin
  }
}

# Tell whether a clock pin is behind a clock gate
# The walk goes up from the pin through the single-input tree cells
# until it meets a gate or the clock port.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      return 1
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  fail "clock walk from [[$iterm getInst] getName] did not end"
}

# Split the core_clk registers by clock gate
set gated {}
set ungated {}
dict for {pin_name entry} [dict get $registers core_clk] {
  if {[behind_gate [sta::sta_to_db_pin [lindex $entry 1]]]} {
    lappend gated $pin_name
  } else {
    lappend ungated $pin_name
  }
}

# Check that core_clk reaches every SRAM
set macro_count [llength [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]]
puts "report_clock_groups: $corner [llength $sram_pins] SRAM clock pins on [dict size $sram_insts] of $macro_count macros"
if {[dict size $sram_insts] != $macro_count} {
  fail "core_clk reaches the clock pins of [dict size $sram_insts] of $macro_count macros"
}

# List the port registers' clock pins by group
set port_pins [dict create]
foreach name [dict keys $port_groups] {
  dict set port_pins $name {}
}
foreach clock {core_clk ring_clk} {
  dict for {pin_name entry} [dict get $registers $clock] {
    set cell [get_full_name [get_cells -of_objects [lindex $entry 1]]]
    dict for {name cells} $port_groups {
      if {[dict exists $cells $cell]} {
        dict lappend port_pins $name $pin_name
      }
    }
  }
}
proc port_group {name} {
  if {![dict exists $::port_pins $name]} {
    return {}
  }
  return [dict get $::port_pins $name]
}

# Gather the groups in report order: name, clock, clock pins
set groups [list \
  [list core_clk.all core_clk [dict keys [dict get $registers core_clk]]] \
  [list core_clk.port core_clk [port_group core_clk.port]] \
  [list core_clk.port.north core_clk [port_group core_clk.port.north]] \
  [list core_clk.port.south core_clk [port_group core_clk.port.south]] \
  [list core_clk.port.west core_clk [port_group core_clk.port.west]] \
  [list core_clk.port.east core_clk [port_group core_clk.port.east]] \
  [list core_clk.gated core_clk $gated] \
  [list core_clk.ungated core_clk $ungated] \
  [list sram.clock core_clk $sram_pins] \
  [list ring_clk.all ring_clk [dict keys [dict get $registers ring_clk]]] \
  [list ring_clk.port ring_clk [port_group ring_clk.port]]]

# Measure each group
# The offsets count from the mean arrival of the group's clock at all its
# registers, the reference of the port budgets. The port registers' limit is
# 0.5 ns from it, or 3% of the period where that is more (1.2 ns on ring_clk).
set skew_limits {core_clk 0.5 ring_clk 1.2}
set slew_limit 150.0
set lines {}
set notes {}
set empty {}
foreach group $groups {
  lassign $group name clock pins
  set mean_ref [dict get $reference $clock]
  set skew_limit [dict get $skew_limits $clock]
  if {[llength $pins] == 0} {
    lappend empty $name
    lappend lines [format "%-20s %6d   no pin" $name 0]
    continue
  }
  set times {}
  set latest_name ""
  set latest -1e9
  set worst_slew -1.0
  set slew_name ""
  set over 0
  set slew_over 0
  foreach pin_name $pins {
    set source [expr {$name eq "sram.clock" ? "sram" : $clock}]
    lassign [dict get $registers $source $pin_name] time pin
    lappend times $time
    if {$time > $latest} {
      set latest $time
      set latest_name $pin_name
    }
    if {abs($time - $mean_ref) > $skew_limit} {
      incr over
    }
    set slew [expr {1000.0 * [get_property $pin slew_max]}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set slew_name $pin_name
    }
    if {$slew > $slew_limit} {
      incr slew_over
    }
  }
  set count [llength $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  lappend lines [format "%-20s %6d %7.3f %7.3f %7.3f %7.3f %+8.3f %+8.3f %6s %8.1f %6d" \
    $name $count $low $mean $high [expr {$high - $low}] [expr {$low - $mean_ref}] [expr {$high - $mean_ref}] \
    [expr {[string match *.port* $name] ? $over : "-"}] $worst_slew $slew_over]
  lappend notes [format "  %-20s latest %s (%.3f ns), worst slew %s" $name $latest_name $latest $slew_name]
}

# Name a database instance as the timer and the power report do
proc instance_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Sort a clock network cell by its master
proc cell_kind {master} {
  switch -glob -- $master {
    sg13g2_dlygate* {
      return delay
    }
    sg13g2_buf* {
      return buffer
    }
    sg13g2_inv* {
      return inverter
    }
    sg13g2_*lgcp_* {
      return gate
    }
  }
  return ""
}

# Find the input that carries the clock through a tree cell
proc clock_input {inst kind} {
  if {$kind eq "gate"} {
    set inputs [list [$inst findITerm CLK]]
  } else {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  if {[llength $inputs] != 1 || [lindex $inputs 0] eq "NULL" || [[lindex $inputs 0] getNet] eq "NULL"} {
    fail "no single connected clock input on [instance_name $inst] ([[$inst getMaster] getName])"
  }
  return [lindex $inputs 0]
}

# Walk up from a clock net to its port
# The result is the port name followed by the cells from the port down to the
# net's driver, each as {name kind}. Nets already walked are kept, since most
# registers share their upper tree.
set tree_paths [dict create]
proc tree_path {net {depth 0}} {
  set key [$net getName]
  if {[dict exists $::tree_paths $key]} {
    return [dict get $::tree_paths $key]
  }
  if {$depth > 200} {
    fail "clock walk from net $key did not end"
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$port ne ""} {
    set path [list $port]
  } elseif {$driver eq "NULL"} {
    fail "clock net $key has no driver and no port"
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set kind [cell_kind $master]
    if {$kind eq ""} {
      fail "[instance_name $inst] ($master) drives clock net $key and is no buffer, inverter, delay cell or clock gate"
    }
    set upper [tree_path [[clock_input $inst $kind] getNet] [expr {$depth + 1}]]
    set path [concat $upper [list [list [instance_name $inst] $kind]]]
  }
  dict set ::tree_paths $key $path
  return $path
}

# Count the stages from the clock port to every clock pin
# Each pin also keeps its innermost clock gate, or nothing when ungated.
set stages [dict create]
set inner_gate [dict create]
foreach source {core_clk ring_clk sram} {
  set port [expr {$source eq "sram" ? "core_clk" : $source}]
  dict for {pin_name entry} [dict get $registers $source] {
    set path [tree_path [[sta::sta_to_db_pin [lindex $entry 1]] getNet]]
    if {[lindex $path 0] ne $port} {
      fail "$pin_name takes $port in timing but is wired to port [lindex $path 0]"
    }
    dict set stages $pin_name [expr {[llength $path] - 1}]
    set gate ""
    foreach cell [lrange $path 1 end] {
      if {[lindex $cell 1] eq "gate"} {
        set gate [lindex $cell 0]
      }
    }
    dict set inner_gate $pin_name $gate
  }
}

# Tell the stage range of each group
set stage_lines {}
foreach group $groups {
  lassign $group name clock pins
  if {[llength $pins] == 0} {
    lappend stage_lines [format "%-20s %6d %9s %9s" $name 0 - -]
    continue
  }
  set counts [lmap pin_name $pins {dict get $stages $pin_name}]
  lappend stage_lines [format "%-20s %6d %9d %9d" $name [llength $pins] \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
}

# Count the core_clk registers by stage
set histogram [dict create]
dict for {pin_name entry} [dict get $registers core_clk] {
  dict incr histogram [dict get $stages $pin_name]
}
set histogram_lines {}
set stage_keys [dict keys $histogram]
for {set stage [tcl::mathfunc::min {*}$stage_keys]} {$stage <= [tcl::mathfunc::max {*}$stage_keys]} {incr stage} {
  set count [expr {[dict exists $histogram $stage] ? [dict get $histogram $stage] : 0}]
  lappend histogram_lines [format "%6d %9d" $stage $count]
}

# List the spare flip-flops
# They are registers like any other and are counted in every table above.
set spare_lines {}
set spare_counts [dict create]
foreach clock {core_clk ring_clk} {
  dict for {pin_name entry} [dict get $registers $clock] {
    if {![string match spare_* $pin_name]} {
      continue
    }
    set gate [dict get $inner_gate $pin_name]
    dict incr spare_counts [list $clock [expr {$gate eq "" ? "free" : "gated"}] [dict get $stages $pin_name]]
    lappend spare_lines [format "%-32s %-8s %6d %8.3f %s" $pin_name $clock [dict get $stages $pin_name] \
      [lindex $entry 0] [expr {$gate eq "" ? "none" : $gate}]]
  }
}
set spare_lines [lsort $spare_lines]
if {[llength $spare_lines] == 0} {
  fail "no spare flip-flop found"
}
dict for {key count} $spare_counts {
  lassign $key clock kind stage
  puts "report_clock_groups: $corner $count $kind spare flip-flops on $clock at $stage stages"
}

# Walk down the core_clk network from its port
# Every cell is marked ahead of the clock gates or behind one. A tree cell met
# twice, or a clock pin that no register or macro owns, stops the report.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set network [dict create]
set network_sinks 0
set network_diodes 0
set core_port [$block findBTerm core_clk]
if {$core_port eq "NULL" || [$core_port getNet] eq "NULL"} {
  fail "no core_clk port with a net in $database"
}
set pending [list [list [$core_port getNet] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net behind
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [instance_name $inst]
    set master [[$inst getMaster] getName]
    set kind [cell_kind $master]
    set pin_name $name/[[$iterm getMTerm] getName]
    # Skip the antenna diodes that the routed ECO puts on clock nets
    if {$master eq "sg13g2_antennanp"} {
      incr network_diodes
      continue
    }
    if {$kind eq ""} {
      if {![dict exists $clock_pins $pin_name]} {
        fail "core_clk reaches $pin_name ($master), which is no register or macro clock pin"
      }
      incr network_sinks
      continue
    }
    if {[clock_input $inst $kind] ne $iterm} {
      fail "core_clk reaches $pin_name, which is not the clock input of $master"
    }
    if {[dict exists $network $name]} {
      fail "core_clk reaches $name twice"
    }
    dict set network $name [list $kind $master $behind]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$behind || $kind eq "gate"}]]
      }
    }
  }
}
puts "report_clock_groups: $corner $network_diodes antenna diodes on core_clk network nets"
set timed_sinks [expr {[dict size [dict get $registers core_clk]] + [llength $sram_pins]}]
if {$network_sinks != $timed_sinks} {
  fail "the core_clk netlist reaches $network_sinks register and macro clock pins, timing $timed_sinks"
}

# Count the network cells by kind and master
set cell_counts [dict create]
dict for {name cell} $network {
  lassign $cell kind master behind
  set side [expr {$behind ? "behind" : "ahead"}]
  foreach key [list $kind all $master] {
    dict incr cell_counts $key,$side
    dict incr cell_counts $key,total
  }
}
if {![dict exists $cell_counts buffer,total]} {
  fail "the core_clk network of $database has no buffer, so it has no clock tree yet"
}
set network_lines {}
set masters [lsort -unique [lmap {name cell} $network {lindex $cell 1}]]
foreach key [list buffer delay inverter gate all {*}$masters] {
  set values {}
  foreach side {ahead behind total} {
    lappend values [expr {[dict exists $cell_counts $key,$side] ? [dict get $cell_counts $key,$side] : 0}]
  }
  lappend network_lines [format "%-22s %7d %7d %7d" $key {*}$values]
}

# List the cells that toggle whenever core_clk runs
# These are the cells ahead of the gates and the outermost gates themselves.
if {$network_list ne ""} {
  set ungated_cells [lsort [dict keys [dict filter $network script {name cell} {expr {![lindex $cell 2]}}]]]
  set file [open $network_list.tmp w]
  puts $file [join $ungated_cells "\n"]
  close $file
  file rename -force $network_list.tmp $network_list
  puts "report_clock_groups: $corner [llength $ungated_cells] ungated core_clk network cells in $network_list"
}

# Group the core_clk registers by their innermost gate
# A gate clone (name ending in _clone_N) joins the row of its original, and
# each row is named after the RTL gate instance, without the .u_cell.
proc gate_row {name} {
  regsub {_clone_[0-9]+$} $name {} name
  regsub {\.u_cell$} $name {} name
  return $name
}
set gate_clones [dict create]
set gate_pins [dict create]
dict for {name cell} $network {
  if {[lindex $cell 0] eq "gate"} {
    dict incr gate_clones [gate_row $name] [regexp {_clone_[0-9]+$} $name]
    dict set gate_pins [gate_row $name] {}
  }
}
dict set gate_clones (ungated) 0
dict set gate_pins (ungated) {}
dict for {pin_name entry} [dict get $registers core_clk] {
  set gate [dict get $inner_gate $pin_name]
  set row [expr {$gate eq "" ? "(ungated)" : [gate_row $gate]}]
  if {![dict exists $gate_pins $row]} {
    fail "$pin_name is behind $gate, which the core_clk network walk did not reach"
  }
  dict lappend gate_pins $row $pin_name
}
set gate_width [tcl::mathfunc::max 20 {*}[lmap row [dict keys $gate_pins] {string length $row}]]
set gate_order {}
dict for {row pins} $gate_pins {
  lappend gate_order [list $row [llength $pins]]
}
set gate_order [lsort -integer -decreasing -index 1 [lsort -index 0 $gate_order]]
set gate_lines {}
foreach entry $gate_order {
  lassign $entry row count
  set clones [dict get $gate_clones $row]
  set pins [dict get $gate_pins $row]
  if {$count == 0} {
    lappend gate_lines [format "%-*s %6d %9d %9s %9s %7s %7s %7s" $gate_width $row $clones 0 - - - - -]
    continue
  }
  set counts [lmap pin_name $pins {dict get $stages $pin_name}]
  set times [lmap pin_name $pins {lindex [dict get $registers core_clk $pin_name] 0}]
  lappend gate_lines [format "%-*s %6d %9d %9d %9d %7.3f %7.3f %7.3f" $gate_width $row $clones $count \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / $count}] [tcl::mathfunc::max {*}$times]]
}

# Measure each SRAM's clock lead over the registers that drive it
# The lead counts from the latest of the macro's clock pins. The driving
# registers are the core_clk start points of its other inputs, and the hold
# slack is the worst over those inputs, tied pins having none.
sta::worst_slack_cmd min
set sram_lines {}
set sram_notes {}
foreach name [lsort [dict keys $sram_insts]] {
  set clock_names {}
  set clock_times {}
  foreach pin_name $sram_pins {
    if {[string match $name/* $pin_name]} {
      lappend clock_names [lindex [split $pin_name /] end]
      lappend clock_times [lindex [dict get $registers sram $pin_name] 0]
    }
  }
  set clock_time [tcl::mathfunc::max {*}$clock_times]
  set drivers [dict create]
  set hold ""
  set hold_pin ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {$pin_name in $sram_pins} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[dict exists $registers core_clk $start_name]} {
        dict set drivers $start_name [lindex [dict get $registers core_clk $start_name] 0]
      }
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($hold eq "" || $slack < $hold)} {
      set hold $slack
      set hold_pin $pin_name
    }
  }
  if {[dict size $drivers] == 0} {
    fail "no core_clk register drives the inputs of $name"
  }
  if {$hold eq ""} {
    fail "no input of $name has a hold check"
  }
  set first_name ""
  dict for {start_name time} $drivers {
    if {$first_name eq "" || $time < $first} {
      set first $time
      set first_name $start_name
    }
  }
  lappend sram_lines [format "%-20s %-12s %8.3f %8.3f %7.3f %9d %8.3f" $name [join $clock_names ,] \
    $clock_time $first [expr {$first - $clock_time}] [dict size $drivers] $hold]
  lappend sram_notes [format "  %-20s first register %s, worst hold at %s" $name $first_name $hold_pin]
}

# Write the table
set title "$corner corner, func mode, $source_label"
set out [open $table.tmp w]
puts $out "Clock groups at the $title"
puts $out "Database $database, $parasitics_title"
puts $out [format "Mean register arrival: core_clk %.3f ns, ring_clk %.3f ns" \
  [dict get $reference core_clk] [dict get $reference ring_clk]]
puts $out ""
puts $out [format "%-20s %6s %7s %7s %7s %7s %8s %8s %6s %8s %6s" \
  group count min_ns mean_ns max_ns spread lo_off hi_off over slew_ps slew_over]
foreach line $lines {
  puts $out $line
}
puts $out ""
puts $out "Arrivals are the rising clock at the pin, midway between early and late. lo_off and hi_off"
puts $out "count from the mean register arrival of the group's clock, and over counts port registers"
puts $out "farther from it than 0.5 ns (core_clk) or 1.2 ns (ring_clk). slew_ps is the worst clock-pin"
puts $out "slew, and slew_over counts pins above $slew_limit ps, the limit at the typical corner."
puts $out ""
puts $out "Pins:"
foreach note $notes {
  puts $out $note
}
puts $out ""

# Write the stage counts
puts $out "Clock stages by group, $title"
puts $out [format "%-20s %6s %9s %9s" group count stage_min stage_max]
foreach line $stage_lines {
  puts $out $line
}
puts $out ""
puts $out "Stages count the cells from the clock port to the pin: buffers, inverters, delay cells and"
puts $out "clock gates alike."
puts $out ""
puts $out "Clock stages of core_clk.all, $title"
puts $out [format "%6s %9s" stages registers]
foreach line $histogram_lines {
  puts $out $line
}
puts $out ""

# Write the spare flip-flops
puts $out "Spare flip-flops, $title"
puts $out [format "%-32s %-8s %6s %8s %s" pin clock stages arrival innermost_gate]
foreach line $spare_lines {
  puts $out $line
}
puts $out ""
puts $out "The spare flip-flops are counted with the other registers in every table of this report."
puts $out ""

# Write the gate groups
puts $out "core_clk registers by innermost clock gate, $title"
puts $out [format "%-*s %6s %9s %9s %9s %7s %7s %7s" $gate_width gate clones registers stage_min stage_max \
  min_ns mean_ns max_ns]
foreach line $gate_lines {
  puts $out $line
}
puts $out ""

# Write the network cells
puts $out "core_clk network cells, $title"
puts $out [format "%-22s %7s %7s %7s" cells ahead behind total]
foreach line $network_lines {
  puts $out $line
}
puts $out ""
puts $out "Ahead counts the cells with no clock gate between them and the port, the outermost gates"
puts $out "included. Delay cells are the sg13g2_dlygate masters, and the SRAM delay chain is of buffers."
puts $out ""

# Write the SRAM leads
puts $out "SRAM clock lead and hold, $title"
puts $out [format "%-20s %-12s %8s %8s %7s %9s %8s" macro clock_pins clock_ns first_ns lead_ns registers hold_ns]
foreach line $sram_lines {
  puts $out $line
}
puts $out ""
puts $out "clock_ns is the latest of the macro's clock pins, first_ns the earliest clock arrival at the"
puts $out "core_clk registers in the fan-in of its other inputs, and lead_ns their difference. hold_ns is"
puts $out "the worst hold slack over those inputs."
puts $out ""
puts $out "SRAM pins:"
foreach note $sram_notes {
  puts $out $note
}
close $out
file rename -force $table.tmp $table

foreach line [concat $lines $sram_lines] {
  puts "report_clock_groups: $corner $line"
}
if {[llength $empty] > 0} {
  fail "$corner groups without a pin: $empty"
}
puts "report_clock_groups: $corner done, $table"
