# Stowe-SCR synthesis

yosys -import
source flow/settings.tcl
set build $::env(BUILD_DIR)

# Read kit cells and SRAMs as black boxes
read_liberty -lib $cell_slow_lib
foreach lib [lrange $slow_libs 1 end] {
  read_liberty -lib $lib
}

# Read the RTL
read_slang --top stowe_scr {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top stowe_scr

# Elaborate and flatten
synth -top stowe_scr -flatten -run :fine
synth -top stowe_scr -run fine:
chformal -remove
delete {t:$print}

# Name each flip-flop after the register it holds
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Map flip-flops
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_slow_lib {*}$dont_use
opt
setundef -zero

# Map logic against the clock period
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
set period_ps [expr {int($clock_period_ns * 1000)}]
abc -D $period_ps -script $abc_script -liberty $cell_slow_lib {*}$dont_use -constr $build/abc.constr

# Tidy nets and tie constants
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean

# Check and count
tee -o $build/synth_check.txt check
check -assert -mapped
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
tee -o $build/synth_stat.txt stat {*}$liberty_args
select -set logic t:* t:sg13g2_buf_* %d t:sg13g2_dlygate* %d t:sg13g2_tiehi %d t:sg13g2_tielo %d
tee -o $build/synth_stat_logic.txt stat {*}$liberty_args @logic

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
