# Stowe-SCR clock-gating check

source flow/settings.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/7_final.odb"}]
set share_min [expr {[info exists ::env(GATED_SHARE_MIN)] ? $::env(GATED_SHARE_MIN) : 85.0}]

proc fail {message} {
  puts "FAIL  clock gating: $message"
  exit 1
}

# Read the layout and the cell timing views
if {![file exists $database]} {
  fail "$database not found"
}
puts "check_gating: reading $database"
read_db $database
foreach lib $slow_libs {
  read_liberty $lib
}

# Collect the flip-flops, macros aside
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  dict set flops [get_full_name $cell] 1
}
set flop_count [dict size $flops]
set gates [get_cells -hierarchical * -filter "is_clock_gate"]
puts "check_gating: [llength $gates] clock gates, $flop_count flip-flops"
if {$flop_count == 0} {
  fail "no flip-flop found"
}
if {[llength $gates] == 0} {
  fail "no clock gate found"
}

# Walk from each gated clock through buffers and inverters to the flip-flops
set gated [dict create]
set loose_ends 0
foreach gate $gates {
  set pending [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $pending]} {
    set pins $pending
    set pending {}
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[dict exists $flops $name] && [get_property $load is_register_clock]} {
          dict set gated $name 1
        } elseif {![get_property $cell is_clock_gate]} {
          incr loose_ends
        }
      }
    }
  }
}
if {$loose_ends} {
  puts "check_gating: $loose_ends gated clock loads are neither flip-flop clocks nor clock tree cells"
}

# Count the spare flip-flops, which are taken like any other
set spares 0
set spares_gated 0
dict for {name value} $flops {
  if {[string match spare_* $name]} {
    incr spares
    incr spares_gated [dict exists $gated $name]
  }
}
puts "check_gating: $spares spare flip-flops counted, $spares_gated of them behind a clock gate"

# Compare the gated share with its limit
set gated_count [dict size $gated]
set share [expr {100.0 * $gated_count / $flop_count}]
set detail [format "%d of %d flip-flops behind a clock gate, %.1f%% against at least %.1f%%" \
  $gated_count $flop_count $share $share_min]
if {$share < $share_min} {
  fail $detail
}
puts "ok    clock gating: $detail"
