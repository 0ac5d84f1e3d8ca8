# Stowe-SCR timing view check

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(CHECK_WORK)
set lib_name stowe_scr_$corner
set failures 0

proc fail {message} {
  global corner failures
  puts "check_views: $corner FAIL $message"
  incr failures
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
} elseif {abs($voltage - [lindex [dict get $conditions $corner] 0]) > 0.001} {
  fail "nominal voltage $voltage V, not the $corner corner's [lindex [dict get $conditions $corner] 0] V"
}
regexp -line {^\s*nom_temperature\s*:\s*([-0-9.]+)} [read_text $lib_file] -> temperature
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

# Collect the LEF's pins and supplies
set lef_pins {}
set supplies {}
set pin ""
foreach line [split [read_text $views/stowe_scr.lef] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [plain [lindex $words 1]]
      set use SIGNAL
    }
    DIRECTION {
      set direction [string tolower [lindex $words 1]]
    }
    USE {
      set use [lindex $words 1]
    }
    END {
      if {$pin ne "" && [plain [lindex $words 1]] eq $pin} {
        if {$use in {POWER GROUND}} {
          lappend supplies $pin
        } else {
          dict set lef_pins $pin $direction
        }
        set pin ""
      }
    }
  }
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
puts $channel "module views_check (core_clk, ring_clk, rx0_tvalid, tx0_tvalid);
  input core_clk;
  input ring_clk;
  input rx0_tvalid;
  output tx0_tvalid;
  stowe_scr u_block (.core_clk(core_clk), .ring_clk(ring_clk), .rx0_tvalid(rx0_tvalid), .tx0_tvalid(tx0_tvalid));
endmodule"
close $channel
read_verilog $top_file
link_design views_check

# Time the ports from an ideal edge at the model's clock pin
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_input_delay 0.0 -clock core_clk [get_ports rx0_tvalid]
set_output_delay 0.0 -clock core_clk [get_ports tx0_tvalid]
set_load 0.02 [get_ports tx0_tvalid]
report_checks -to [get_ports tx0_tvalid] -path_delay max -fields {slew cap}
report_checks -to [get_pins u_block/rx0_tvalid] -path_delay min_max

# Read the clock-to-output, setup and hold
set figures {}
set endpoints [list clock_to_output [get_ports tx0_tvalid] setup [get_pins u_block/rx0_tvalid] \
  hold [get_pins u_block/rx0_tvalid]]
foreach {figure delay} {clock_to_output max setup max hold min} {
  set ends [find_timing_paths -to [dict get $endpoints $figure] -path_delay $delay]
  if {[llength $ends] != 1} {
    fail "no $delay path for the $figure"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  switch $figure {
    clock_to_output {
      set value $arrival
    }
    setup {
      set value [expr {7.5 - $slack - $arrival}]
    }
    hold {
      set value [expr {$arrival - $slack}]
    }
  }
  dict set figures $figure [format %.3f $value]
}
if {[dict size $figures] == 3} {
  puts "check_views: $corner figures tx0_tvalid clock_to_output [dict get $figures clock_to_output]\
    rx0_tvalid setup [dict get $figures setup] hold [dict get $figures hold]"
}

if {$failures} {
  puts "check_views: $corner FAILED ($failures)"
  exit 1
}
puts "check_views: $corner passed"
exit 0
