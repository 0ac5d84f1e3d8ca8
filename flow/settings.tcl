# Stowe-SCR flow settings

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs {}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set cell_slow_lib [lindex $slow_libs 0]

# Synthesis
set clock_period_ns 7.5
# ABC's area script maps for delay with -D, and it placed with 0.5 ns more
# slack than the speed script on this design, with fewer cells.
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
# The die of RTL freeze: 52% utilization at the first synthesis, aspect 1.6
set die_width_um 1917.60
set die_height_um 1198.26
set core_margin 12.0
set core_utilization_max 0.55
set site CoreSite
set row_height 3.78
set site_width 0.48
set macro_halo 10.0
set south_band_height 180.0
# The middle-row gap must exceed the TopMetal1 pitch plus both halos, or the
# rails in it can miss every strap (PDN-0179).
set middle_row_gap 100.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_tracks 1

# Macros by wrapper instance: row, corner or slot, orientation
set macro_plan {
  u_ibuf0     {north west R0}
  u_ibuf1     {north east R0}
  u_spec_even {middle 0 MX}
  u_gain      {middle 1 MX}
  u_spec_odd  {middle 2 MX}
  u_obuf_even {south west MX}
  u_obuf_odd  {south east MX}
}

# Pins by edge
set north_pins {rx* core_clk ring_clk core_rst_n ring_rst_n ring_in_*}
set south_pins {tx* ring_out_* scan_*}
set west_pins {pt_in_*}
set east_pins {pt_out_*}

# Power grid
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch 75.6
# Keep the Metal5 straps midway between two rails, so that they do not block
# the via stacks from the rails to TopMetal1.
set metal5_offset 13.23
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Placement
set flow_sdc constraints/stowe_scr_flow.sdc

# Pass-through stages and repeaters (flow/pass_through.tcl)
# A segment of 650 um on Metal3, the more resistive of the horizontal layers,
# has 1.0 kOhm and 119 fF in the platform's RC, 60 ps of wire delay, and less
# than half the 300 fF output limit of a flip-flop.
set pass_edge_gap 10.0
set pass_stage_width 170.0
set pass_column_width 20.0
set pass_repeater_cell sg13g2_buf_4
set pass_segment_max 650.0
set place_density 0.60
set buffer_gain 4.0
set north_band_density_max 0.60
# Global placement density in the strips above the output buffers
set strip_density_max 0.40

# Spare groups (flow/spares.tcl)
# Groups stand at the centres of tiles of about spare_pitch, and more are
# placed until every row site lies within spare_reach of a group's centre.
set spare_flop_cell sg13g2_sdfrbpq_1
set spare_tie_loads 8
set spare_pitch 150.0
set spare_reach 150.0
set spare_query_reach 140.0
set spare_search 100.0
# Rows beyond an SRAM pin edge's halo kept for its pin buffers
set spare_pin_clearance 3

# Routing layers
set signal_layer_min Metal2
set signal_layer_max Metal5

# Timing goal at placement
set setup_slack_goal -0.375

# Clock tree
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set clock_gate_cell sg13g2_slgcp_1

# core_clk network (flow/clock_network.tcl)
# Every register is reached over eight stages: u_gate_engine or the buffer in
# its place, three trunk levels, a tap, its gate or a buffer in the gate's
# place, the gate's driver and a leaf. doc/floorplan.rst derives the count
# and the sizes.
set network_engine_gate u_engine.u_gate_engine.u_cell
set network_free_cell sg13g2_buf_1
set network_trunk_cells {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8}
set network_trunk_rule clock_trunk
set network_tap_cell sg13g2_buf_4
set network_tap_columns 8
set network_tap_rows 4
set network_tap_buffers 4
set network_drive_cell sg13g2_buf_8
# Leaf buffers: in run spares-64e the 1,116 sg13g2_buf_4 leaves took 5.63 mW
# of the 60.31 mW at full load, 2.60 mW of it internal. A leaf drives at
# most 8 registers within 80 um (about 40 fF), which sg13g2_buf_2 drives
# within the clock-pin slew limit; a leaf of a single register stands beside
# it and takes sg13g2_buf_1. OpenSTA on spares-64e's final database, with its
# typical sign-off parasitics and full-load activity and the leaves swapped,
# gave 58.81 mW and a worst clock-pin slew of 128 ps at typical (estimates,
# runs/spares.rst).
set network_leaf_cell sg13g2_buf_2
set network_single_leaf_cell sg13g2_buf_1
set network_spare_drive_cell sg13g2_buf_4
set network_spare_leaf_cell sg13g2_buf_1
set network_fanout 8
set network_leaf_size 8
set network_leaf_span 80.0
set network_clone_size 64
set network_clone_span 200.0
set network_free_span 400.0

# ring_clk tree: the tree builder's root and leaf buffers and buffer list
set clock_tree_root_cell sg13g2_buf_8
set clock_sink_cell sg13g2_buf_8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 250
# Registers farther than this from their tree buffer get a buffer of their own
set tree_reach_max 300.0
# Clock gates farther than this from the centre of their registers move there
set clock_gate_reach 20.0

# SRAM clock leaves and their lead over the registers that drive them
# The leaves hang on the trunk level given here, two levels above the taps.
set sram_leaf_cell sg13g2_buf_8
set network_sram_level 1
set sram_clock_lead 0.6
set sram_delay_cell sg13g2_buf_4
set sram_delay_step 0.13

# Buffers beside the SRAM pins (flow/sram_pins.tcl)
set sram_output_buffer sg13g2_buf_4
set sram_input_buffer sg13g2_buf_2

# Timing repair after the tree
set setup_margin 0.05
set hold_margin 0.05
# Hold repair at global route takes the routed ECO's margin, so that the
# ECO finds little to buffer: with 0.05 here the first ECO round of run
# release-64a found 554 hold endpoints under its margin, inserted 617
# buffers, rerouted 1,209 nets and needed three antenna rounds (98 minutes).
set grt_hold_margin 0.08
# Keep the slowest delay cells out of hold repair, since their output slew
# exceeds the SRAM input limit at the slow corner.
set hold_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Routing
# Detailed routing stops at this iteration, in the main route and the ECO
set droute_end_iter 24
# Routed ECO margins, judged with the sign-off parasitics
# The ECO's rerouting moved hold by up to 0.037 ns and setup by 0.017 ns
# (run second-pass-64), and a rebuild moves slack by a few tens of ps.
set eco_setup_margin 0.08
set eco_hold_margin 0.08
set eco_electrical_margin 15
# A second round (flow/eco_timing.tcl) repairs again if the sign-off
# extraction of the first round's database leaves setup or hold under this
# margin, or any slew or load violation: the first round times the nets
# that it creates on placement estimates (run closure-64: +0.092 ns
# estimated, -0.017 ns extracted at the same endpoint).
set eco_recheck_margin 0.03
set antenna_margin 30
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
