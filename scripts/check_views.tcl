# Stowe-SCR timing view check

set corner $::env(VIEW_CORNER)
set part $::env(CHECK_PART)
set views $::env(VIEWS_DIR)
set work $::env(CHECK_WORK)
set lib_name stowe_scr_$corner
set failures 0

# Ports whose arcs are compared: port, clock, kind
set arc_ports {
  rx0_tvalid     core_clk input
  rx0_tdata[0]   core_clk input
  pt_in_valid    core_clk input
  ring_in_valid  ring_clk input
  tx0_tvalid     core_clk output
  pt_out_valid   core_clk output
  ring_out_valid ring_clk output
}

proc fail {message} {
  global corner part failures
  puts "check_views: $corner $part FAIL $message"
  incr failures
}

proc finish {} {
  global corner part failures
  if {$failures} {
    puts "check_views: $corner $part FAILED ($failures)"
    exit 1
  }
  puts "check_views: $corner $part passed"
  exit 0
}

proc plain {name} {
  string map {"\\\[" "\[" "\\\]" "\]"} $name
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Measure one arc from the worst path through a port
# Setup is the data delay less the capture clock latency, plus the check, and
# hold the reverse. Clock-to-output is the arrival at the port. The same sums
# hold for the model, whose data delay is zero at its pins.
proc measure_arc {kind pin delay period} {
  if {$kind eq "input"} {
    set ends [find_timing_paths -from $pin -path_delay $delay]
  } else {
    set ends [find_timing_paths -to $pin -path_delay $delay]
  }
  if {[llength $ends] < 1} {
    return ""
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set start [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set slack [get_property $end slack]
  set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
  if {$kind eq "output"} {
    return [format %.3f $arrival]
  }
  if {$delay eq "max"} {
    return [format %.3f [expr {$arrival - $start + $period - $required}]]
  }
  return [format %.3f [expr {$required - ($arrival - $start)}]]
}

proc report_arcs {period_of label} {
  global arc_ports corner part
  foreach {port clock kind} $arc_ports {
    set period [dict get $period_of $clock]
    set pin [get_ports $port]
    if {$kind eq "input"} {
      set figures {setup max hold min}
    } else {
      set figures {clock_to_output max clock_to_output_min min}
    }
    foreach {figure delay} $figures {
      set value [measure_arc $kind $pin $delay $period]
      if {$value eq ""} {
        fail "no $delay path through $port"
        continue
      }
      puts "check_views: $corner $label $port $figure $value"
    }
  }
}

# Pick the corner's kit Liberty
source flow/settings.tcl
switch -- $corner {
  slow {
    set kit_libs $slow_libs
  }
  fast {
    set kit_libs $fast_libs
  }
  typ {
    set kit_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    foreach master $sram_masters {
      lappend kit_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
    }
  }
  default {
    puts "check_views: VIEW_CORNER must be slow, typ or fast, not '$corner'"
    exit 1
  }
}

if {[regexp {^(func|shift)_sdc$} $part -> mode]} {
  set sdc_file $views/stowe_scr_${mode}_$corner.sdc
  puts "check_views: $corner $part reading $sdc_file alone"
  if {![file isfile $sdc_file]} {
    fail "no $sdc_file"
    finish
  }

  # Look for commands that a chip's session can't resolve
  set sdc_text [read_text $sdc_file]
  foreach {pattern problem} {
    {(^|[;\[])\s*source\s} "sources another file"
    {-reference_pin\s} "keeps a reference pin, so a budget is left unresolved"
    {(^|[;\[])\s*(set_driving_cell|set_load)\s} "sets a driver or a load on the ports"
  } {
    if {[regexp -line -- "$pattern.*" $sdc_text line]} {
      fail "$sdc_file $problem: [string trim $line]"
    }
  }
  foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
      set_max_fanout set_max_delay set_false_path set_input_delay set_output_delay} {
    if {![regexp -line -- "^$command\\s" $sdc_text]} {
      fail "$sdc_file has no $command"
    }
  }

  # Read the netlist, then the file with nothing else
  foreach lib $kit_libs {
    read_liberty $lib
  }
  read_verilog $views/stowe_scr.v
  link_design stowe_scr
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc_file} message]
  set messages [sta::redirect_string_end]
  if {$status} {
    fail "read_sdc stopped: $message"
  }
  set complaints [regexp -all -inline -line -nocase {^.*\m(?:warning|error)\M.*$} $messages]
  foreach line [lrange $complaints 0 4] {
    fail "read_sdc: [string trim $line]"
  }
  if {[llength $complaints] > 5} {
    fail "read_sdc: [expr {[llength $complaints] - 5}] more warnings or errors"
  }

  # Compare the clocks with the mode's constraints
  set expected {}
  set clock_lines [regexp -all -inline -line {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]} \
    [read_text constraints/stowe_scr_$mode.sdc]]
  foreach {line name period port} $clock_lines {
    dict set expected $name [list $period $port]
  }
  if {![dict size $expected]} {
    fail "no create_clock read from constraints/stowe_scr_$mode.sdc"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    lappend clock_ports {*}$sources
    puts "check_views: $corner $part clock $name period $period ns on $sources"
    if {![dict exists $expected $name]} {
      fail "clock $name is not in constraints/stowe_scr_$mode.sdc"
      continue
    }
    lassign [dict get $expected $name] want_period want_port
    if {abs($period - $want_period) > 0.0001 || $sources ne $want_port} {
      fail "clock $name has period $period on $sources, not $want_period on $want_port"
    }
    dict unset expected $name
  }
  foreach name [dict keys $expected] {
    fail "clock $name of constraints/stowe_scr_$mode.sdc is missing"
  }

  # Collect the ports that each kind of constraint names
  set delays {}
  set held {}
  set bounded {}
  foreach line [split [regsub -all {\\\n\s*} $sdc_text " "] "\n"] {
    set named [lmap {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {set name}]
    if {[regexp {^set_(input|output)_delay \S+ .*-(min|max) .*\[get_ports \{([^\}]+)\}\]$} $line -> direction side port]} {
      dict set delays $direction $port $side 1
    } elseif {[string match "set_case_analysis *" $line]} {
      foreach name $named {
        dict set held $name 1
      }
    } elseif {[string match "set_max_delay *" $line]} {
      foreach name $named {
        dict set bounded $name 1
      }
    }
  }

  # Check that every port of the netlist is constrained
  set counts {clock 0 input 0 held 0 bounded 0 output 0}
  set open_ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input" && $name in $clock_ports} {
      dict incr counts clock
    } elseif {$direction eq "input" && [dict exists $held $name]} {
      dict incr counts held
    } elseif {$direction eq "input" && [dict exists $bounded $name]} {
      dict incr counts bounded
    } elseif {$direction in {input output} && [dict exists $delays $direction $name min]
        && [dict exists $delays $direction $name max]} {
      dict incr counts $direction
    } else {
      lappend open_ports "$name ($direction)"
    }
  }
  dict for {direction ports} $delays {
    foreach name [dict keys $ports] {
      set port [get_ports -quiet $name]
      if {$port eq "" || [get_property $port direction] ne $direction} {
        fail "$direction delay on $name, which is no $direction port of the netlist"
      }
    }
  }
  puts "check_views: $corner $part ports: [dict get $counts clock] clocks, [dict get $counts input] inputs and\
    [dict get $counts output] outputs with minimum and maximum delays, [dict get $counts held] held by case\
    analysis, [dict get $counts bounded] bounded by set_max_delay"
  if {[llength $open_ports]} {
    fail "[llength $open_ports] ports without a clock, a min and max delay, case analysis or a bound:\
      [lrange $open_ports 0 4]"
  }
  finish
}

if {$part eq "flat"} {
  # Read the routed netlist with the corner's cells
  puts "check_views: $corner flat netlist $views/stowe_scr.v"
  foreach lib $kit_libs {
    read_liberty $lib
  }
  read_verilog $views/stowe_scr.v
  link_design stowe_scr

  # Read the functional hand-off constraints as the model is timed at the top
  # The model is written without input drivers and timed without uncertainty,
  # with 20 fF on each output, so the flat session does the same.
  read_sdc $views/stowe_scr_func_$corner.sdc
  set_clock_uncertainty 0 [all_clocks]
  set_load 0.02 [all_outputs]

  # Read this corner's sign-off parasitics and find unannotated nets
  set spef $views/stowe_scr_$corner.spef
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no counts: [string range $annotation 0 200]"
  } else {
    # Count only drivers with loads, as sign-off does
    # The write ports' read data of the input buffers drive nets without a
    # load, which the extraction leaves out.
    set loaded {}
    set unloaded 0
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        fail "unannotated driver '$name' is not a pin of the netlist"
        continue
      }
      # Spare cells' outputs have no net at all
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        incr unloaded
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
      if {[llength $loads] + [llength $ports] > 0} {
        lappend loaded $name
      } else {
        incr unloaded
      }
    }
    puts "check_views: $corner flat SPEF: [expr {$unannotated + $partial}] drivers lack parasitics,\
      [llength $loaded] of them with loads, $unloaded without"
    if {[llength $loaded] + $unloaded != $unannotated + $partial} {
      fail "read [expr {[llength $loaded] + $unloaded}] driver names, not the [expr {$unannotated + $partial}] reported"
    }
    if {[llength $loaded]} {
      fail "[llength $loaded] loaded nets lack parasitics in $spef: [lrange $loaded 0 4]"
    }
  }

  # Time the ports flat with the sign-off derates, then without them
  # write_timing_model leaves the derates of the SDC out of every arc, so the
  # model is compared with flat timing without them. The derated figures show
  # what the model leaves out.
  set periods [dict create core_clk [get_property [get_clocks core_clk] period] \
    ring_clk [get_property [get_clocks ring_clk] period]]
  report_arcs $periods derated
  unset_timing_derate
  report_arcs $periods "flat arc"

  # Report each clock's mean register arrival from an ideal edge at its pin
  # The mean is the sign-off command's own, so its sdc.tcl is read here.
  source /opt/signoff/sdc.tcl
  foreach clock {core_clk ring_clk} {
    puts [format "check_views: %s flat %s mean register arrival %.3f ns" $corner $clock [mean_clock_arrival $clock]]
  }
  finish
}

if {$part ne "model"} {
  puts "check_views: CHECK_PART must be model or flat, not '$part'"
  exit 1
}

# Read the model and check its corner
set lib_file $views/$lib_name.lib
puts "check_views: $corner reading $lib_file"
read_liberty $lib_file
set library [sta::find_liberty $lib_name]
if {$library eq "NULL" || $library eq ""} {
  fail "library $lib_name not found in $lib_file"
}
set conditions {slow {1.08 125.0} typ {1.2 25.0} fast {1.32 -40.0}}
if {![regexp -line {^\s*nom_voltage\s*:\s*([-0-9.]+)} [read_text $lib_file] -> voltage]} {
  fail "no nom_voltage in $lib_file"
  set voltage ""
} elseif {abs($voltage - [lindex [dict get $conditions $corner] 0]) > 0.001} {
  fail "nominal voltage $voltage V, not the $corner corner's [lindex [dict get $conditions $corner] 0] V"
}
if {![regexp -line {^\s*nom_temperature\s*:\s*([-0-9.]+)} [read_text $lib_file] -> temperature]} {
  fail "no nom_temperature in $lib_file"
  set temperature ""
}
puts "check_views: $corner library $lib_name at $voltage V, $temperature C"

# Collect the model's pins
set lib_pins {}
set lib_buses 0
foreach pin [get_lib_pins $lib_name/stowe_scr/*] {
  if {[$pin is_bus]} {
    incr lib_buses
    continue
  }
  dict set lib_pins [plain [get_name $pin]] [get_property $pin direction]
}

# Collect the netlist's ports
set netlist_ports {}
foreach line [split [read_text $views/stowe_scr.v] "\n"] {
  set line [string trim $line]
  if {[string match "wire *" $line] || [string match "sg13g2_*" $line]} {
    break
  }
  if {![regexp {^(input|output|inout)\s+(\[\d+:\d+\]\s+)?\\?(\S+)\s*;$} $line -> direction range name]} {
    continue
  }
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set netlist_ports "$name\[$bit\]" $direction
    }
  } else {
    dict set netlist_ports $name $direction
  }
}

# Collect the LEF's pins, supplies and obstructions
set lef_pins {}
set supplies {}
set supply_layers {}
set obstruction_layers {}
set edge_misses {}
set pin ""
set section ""
set size {}
foreach line [split [read_text $views/stowe_scr.lef] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set pin [plain [lindex $words 1]]
      set use SIGNAL
      set on_edge 0
      set section pin
    }
    OBS {
      set section obstruction
    }
    DIRECTION {
      set direction [string tolower [lindex $words 1]]
    }
    USE {
      set use [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
      if {$section eq "obstruction"} {
        lappend obstruction_layers $layer
      } elseif {$section eq "pin" && $use in {POWER GROUND}} {
        dict lappend supply_layers $pin $layer
      }
    }
    RECT {
      lassign [lrange $words 1 4] x0 y0 x1 y1
      if {$section eq "pin" && [llength $size] == 2 && ($x0 <= 0.001 || $y0 <= 0.001
          || $x1 >= [lindex $size 0] - 0.001 || $y1 >= [lindex $size 1] - 0.001)} {
        set on_edge 1
      }
    }
    END {
      if {$section eq "pin" && [plain [lindex $words 1]] eq $pin} {
        if {$use in {POWER GROUND}} {
          lappend supplies $pin
        } else {
          dict set lef_pins $pin $direction
          if {!$on_edge} {
            lappend edge_misses $pin
          }
        }
        set pin ""
        set section ""
      } elseif {$section eq "obstruction" && [llength $words] == 1} {
        set section ""
      }
    }
  }
}

# Check the abstract as the chip sees it
puts "check_views: $corner LEF size $size, obstructions on [lsort -unique $obstruction_layers]"
if {[llength $size] != 2} {
  fail "no SIZE in $views/stowe_scr.lef"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $obstruction_layers} {
    fail "LEF has no obstruction on $layer"
  }
}
if {"TopMetal2" in $obstruction_layers} {
  fail "LEF obstructs TopMetal2, which is left to the chip"
}
if {[lsort $supplies] ne {VDD VSS}} {
  fail "LEF supplies are '$supplies', not VDD and VSS"
}
dict for {name layers} $supply_layers {
  if {[lsort -unique $layers] ne "TopMetal1"} {
    fail "supply $name has shapes on [lsort -unique $layers], not TopMetal1 alone"
  }
}
if {[llength $edge_misses]} {
  fail "[llength $edge_misses] LEF pins do not reach the block edge: [lrange $edge_misses 0 4]"
}

# Compare the three port lists
set signal_count [dict size $netlist_ports]
puts "check_views: $corner pins: Liberty [dict size $lib_pins] ($lib_buses buses), netlist $signal_count, LEF\
  [expr {[dict size $lef_pins] + [llength $supplies]}] ([llength $supplies] supplies: $supplies)"
if {$signal_count == 0} {
  fail "no ports read from $views/stowe_scr.v"
}
if {[dict size $lib_pins] != $signal_count + [llength $supplies]} {
  fail "Liberty has [dict size $lib_pins] pins, expected $signal_count ports and [llength $supplies] supplies"
}
if {[dict size $lef_pins] != $signal_count} {
  fail "LEF has [dict size $lef_pins] signal pins, expected $signal_count ports"
}
set mismatches 0
dict for {name direction} $netlist_ports {
  if {![dict exists $lib_pins $name] || [dict get $lib_pins $name] ne $direction} {
    if {[incr mismatches] <= 5} {
      fail "port $name ($direction) has no matching Liberty pin"
    }
  }
  if {![dict exists $lef_pins $name] || [dict get $lef_pins $name] ne $direction} {
    if {[incr mismatches] <= 5} {
      fail "port $name ($direction) has no matching LEF pin"
    }
  }
}
foreach name $supplies {
  if {![dict exists $lib_pins $name]} {
    fail "supply $name is not in the Liberty cell"
  }
}
if {$mismatches > 5} {
  fail "[expr {$mismatches - 5}] more port mismatches"
}

# Instantiate the model as a top would
set top_file $work/views_check_$corner.v
set channel [open $top_file w]
puts $channel "module views_check (core_clk, ring_clk, rx0_tvalid, rx0_tdata, pt_in_valid, ring_in_valid,
  tx0_tvalid, pt_out_valid, ring_out_valid);
  input core_clk;
  input ring_clk;
  input rx0_tvalid;
  input \[15:0\] rx0_tdata;
  input pt_in_valid;
  input ring_in_valid;
  output tx0_tvalid;
  output pt_out_valid;
  output ring_out_valid;
  stowe_scr u_block (.core_clk(core_clk), .ring_clk(ring_clk), .rx0_tvalid(rx0_tvalid),
    .rx0_tdata(rx0_tdata), .pt_in_valid(pt_in_valid), .ring_in_valid(ring_in_valid),
    .tx0_tvalid(tx0_tvalid), .pt_out_valid(pt_out_valid), .ring_out_valid(ring_out_valid));
endmodule"
close $channel
read_verilog $top_file
link_design views_check

# Time the model's pins from ideal edges at its clock pins
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_input_delay 0.0 -clock core_clk [get_ports {rx0_tvalid rx0_tdata* pt_in_valid}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_in_valid]
set_output_delay 0.0 -clock core_clk [get_ports {tx0_tvalid pt_out_valid}]
set_output_delay 0.0 -clock ring_clk [get_ports ring_out_valid]
set_load 0.02 [all_outputs]

report_arcs {core_clk 7.5 ring_clk 40.0} "model arc"
finish
